// ============================================================================
// hda_bench_pkg.sv
// Stimulus items and AXI4-Lite transactions for the bench
// ============================================================================

`timescale 1ns/1ps

package hda_bench_pkg;

  // ==========================================================================
  // AXI4-Lite transaction
  // ==========================================================================

  class hda_axil_op;
    bit        write;
    int        address;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        aw_delay;
    int        w_delay;

    bit        aw_done;
    bit        w_done;
    bit        ar_done;
    bit        done;
    bit        dropped;
    bit [31:0] read_data;
    bit        applied;
    bit        uncertain;
    bit [31:0] old_value;
    int        core_resets;
    bit [63:0] commit_word;
    bit [63:0] commit_other;

    longint    address_edge;
    longint    data_edge;
    longint    valid_edge;
    longint    response_edge;
    longint    fills_seen;

    function new(bit is_write, int op_address, bit [31:0] op_data, bit [3:0] op_strobe);
      write         = is_write;
      address       = op_address;
      data          = op_data;
      strobe        = op_strobe;
      aw_delay      = 0;
      w_delay       = 0;
      aw_done       = 1'b0;
      w_done        = 1'b0;
      ar_done       = 1'b0;
      done          = 1'b0;
      dropped       = 1'b0;
      read_data     = '0;
      applied       = 1'b0;
      uncertain     = 1'b0;
      old_value     = '0;
      core_resets   = 0;
      commit_word   = '0;
      commit_other  = '0;
      address_edge  = -1;
      data_edge     = -1;
      valid_edge    = -1;
      response_edge = -1;
      fills_seen    = -1;
    endfunction

    function bit started();
      return aw_done || w_done || ar_done;
    endfunction
  endclass

  // ==========================================================================
  // Directed fill
  // ==========================================================================

  typedef struct {
    int     underlying;
    int     index;
    longint quantity;
    longint not_before;
    longint expect_edge;
    int     tag;
    bit     timed;
  } fill_item;

endpackage
