# =============================================================================
# bench_compare_known.txt   Known differences of release 1.1 bench runs
# =============================================================================
#
# Release 1.1 bench on the release 1.1 RTL against the same bench on the
# patched RTL. Each entry gives a run and the first line of the patched
# RTL's log that differs, as a glob pattern. Later lines are not compared.
#
# registers:6 expects ERROR at 0x000C, which release 1.2 answers as CONTROL.
# Its write of random data there sets hold for this seed, and the blocks of
# the busy-engine step then wait behind a barrier until the run gives up.

registers:6  {BENCH FAIL: AHB: OKAY for an access that must get ERROR (address 000c, *}
