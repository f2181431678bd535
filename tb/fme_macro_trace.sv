// =============================================================================
// fme_macro_trace.sv   State shared by the macro clock checkers
// =============================================================================

package fme_macro_trace;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Macro groups and ports
  // ---------------------------------------------------------------------------

  typedef enum int {
    WINDOW_0,
    WINDOW_1,
    ORIGINAL,
    COEFFICIENTS,
    H_TO_V,
    DESC_QUEUE,
    RESULT_QUEUE,
    OUTSIDE
  } group_t;

  localparam int GROUPS = 8;
  localparam int READ   = 0;
  localparam int WRITE  = 1;

  function automatic string group_name(int group);
    case (group)
      WINDOW_0:     return "window_0";
      WINDOW_1:     return "window_1";
      ORIGINAL:     return "original";
      COEFFICIENTS: return "coefficients";
      H_TO_V:       return "h_to_v";
      DESC_QUEUE:   return "desc_queue";
      RESULT_QUEUE: return "result_queue";
      default:      return "outside";
    endcase
  endfunction

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The group follows from the wrapper's place in the hierarchy
  function automatic group_t group_of(string path);
    if (contains(path, ".u_window.g_buffer[0]."))       return WINDOW_0;
    if (contains(path, ".u_window.g_buffer[1]."))       return WINDOW_1;
    if (contains(path, ".u_original."))                 return ORIGINAL;
    if (contains(path, ".u_coef."))                     return COEFFICIENTS;
    if (contains(path, ".u_lane.u_buffer."))            return H_TO_V;
    if (contains(path, ".u_desc_queue.u_store."))       return DESC_QUEUE;
    if (contains(path, ".u_result_queue.u_store."))     return RESULT_QUEUE;
    return OUTSIDE;
  endfunction

  // ---------------------------------------------------------------------------
  // Census
  // ---------------------------------------------------------------------------

  int pins_checked [GROUPS] = '{default: 0};
  int macro_pins            = 0;
  int gate_cells            = 0;
  int register_gates        = 0;

  // ---------------------------------------------------------------------------
  // Design pins and reset, as the summary sees them
  // ---------------------------------------------------------------------------

  logic scan_en_level   = 1'b0;
  logic scan_mode_level = 1'b0;
  bit   reset_seen      = 1'b0;
  bit   released        = 1'b0;

  // ---------------------------------------------------------------------------
  // Accesses from the first reset release on
  // ---------------------------------------------------------------------------

  bit     accessed            [GROUPS][2] = '{default: '{default: 1'b0}};
  longint access_cycles       [GROUPS][2] = '{default: '{default: 0}};
  longint macro_access_cycles [GROUPS][2] = '{default: '{default: 0}};
  longint total_cycles                    = 0;

endpackage
