#!/usr/bin/env python3
"""Sequential proofs of mutated units from reset"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Proof models of the macro wrappers. The clock gate is unused once the
# units' gated flops have been turned into enabled flops.
STUBS = """\
module wombat_clock_gate (input logic clock, input logic enable, input logic test_enable, output logic gated_clock);
  assign gated_clock = clock;
endmodule

(* blackbox *)
module wombat_reference_bank (input logic clock, input logic enable, input logic write, input logic read,
  input logic [7:0] address, input logic [63:0] write_data, input logic [63:0] write_mask,
  output logic [63:0] read_data);
endmodule
"""

# Reset held for the first two cycles, then free for the rest of the run
HEADER = """\
module proof_top (input logic clk);
  logic [1:0] cycle = 2'd0;
  logic started;
  (* anyseq *) logic free_reset_n;
  logic rst_n;

  always_ff @(posedge clk) begin
    if (cycle != 2'd2) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign started = cycle == 2'd2;
  assign rst_n = started & free_reset_n;
"""

# Each mutant: the unit it changes, the edits, original units beside it,
# extra exposes, and the body of the comparison. O(name) and M(name) stand
# for a register of the original and of the mutated unit.
MUTANTS = {
    "100": {
        "title": "correlator clock enable with its lane done term inverted",
        "unit": "wombat_correlator",
        "edits": [("(|product_valid) | (|sum_done) | corr_valid", "(|product_valid) | ~(|sum_done) | corr_valid")],
        "beside": ["wombat_peak"],
        "expose": ["expose wombat_peak/w:collecting"],
        "varying": ["product_first", "product_last", "product_down", "sum_done", "sum_down"],
        "body": """
  (* anyseq *) logic dp_rst, pass_start, run_stop, res_valid, tap_ready, tap_valid, tap_first, tap_last, tap_down;
  (* anyseq *) logic [31:0] res_sample;
  (* anyseq *) logic [15:0] tap_data;

  logic tap_take_o, corr_valid_o, corr_down_o;
  logic tap_take_m, corr_valid_m, corr_down_m;
  logic [19:0] corr_real_o, corr_imag_o, corr_real_m, corr_imag_m;
  logic collecting;
  logic last_taken = 1'b0;

  wombat_correlator u_original (.clk, .rst_n, .dp_rst, .scan_en (1'b0), .pass_start, .res_valid, .res_sample,
    .tap_ready, .tap_data, .tap_valid, .tap_first, .tap_last, .tap_down, .tap_take (tap_take_o),
    .corr_valid (corr_valid_o), .corr_down (corr_down_o), .corr_real (corr_real_o), .corr_imag (corr_imag_o) {ports_o});

  wombat_correlator_mutant u_mutant (.clk, .rst_n, .dp_rst, .scan_en (1'b0), .pass_start, .res_valid, .res_sample,
    .tap_ready, .tap_data, .tap_valid, .tap_first, .tap_last, .tap_down, .tap_take (tap_take_m),
    .corr_valid (corr_valid_m), .corr_down (corr_down_m), .corr_real (corr_real_m), .corr_imag (corr_imag_m) {ports_m});

  // The peak unit of the original, for its collecting flag
  wombat_peak u_peak (.clk, .rst_n, .dp_rst, .scan_en (1'b0), .pass_start, .run_stop, .corr_valid (corr_valid_o),
    .corr_down (corr_down_o), .corr_real (corr_real_o), .corr_imag (corr_imag_o), .peak_done (), .up_index (),
    .up_peak (), .up_mag (), .down_index (), .down_peak (), .down_mag (), .collecting);

  always_ff @(posedge clk) begin
    last_taken <= res_valid & tap_valid & tap_last & ~run_stop & ~dp_rst & ~pass_start;
  end

  always_comb begin
    begin
      // Contract: the output after the last tap of a half follows in the next cycle, unless the pass ends
      if (CONTRACT) assume (!rst_n || !last_taken || res_valid);

      // What the peak unit takes: the tap take, and each result while it collects
      assert (tap_take_o == tap_take_m);
      assert (!collecting || corr_valid_o == corr_valid_m);
      assert (!collecting || !corr_valid_o || {corr_down_o, corr_real_o, corr_imag_o} == {corr_down_m, corr_real_m, corr_imag_m});

      // Helpers for induction: a product's flags, and the lanes that finish while the peak unit collects
      if (HELPERS) begin
        assert (((O(product_first) ^ M(product_first)) & O(product_valid)) == '0);
        assert (((O(product_last) ^ M(product_last)) & O(product_valid)) == '0);
        assert (((O(product_down) ^ M(product_down)) & O(product_valid)) == '0);
        assert (!collecting || !(O(line_valid[0]) && O(line_last[0])) || (O(step_valid) && last_taken));
        assert (!collecting || O(sum_done) == M(sum_done));
        assert (!collecting || ((O(sum_down) ^ M(sum_down)) & O(sum_done)) == '0);
      end
    end
  end
""",
    },

    "96": {
        "title": "issue inverted where the resampler loads read_zero_outer",
        "unit": "wombat_resampler",
        "edits": [("      read_zero_outer[0] <= mode == MODE_SNAPSHOT;\n    end\n",
                   "    end\n    if (~issue) begin\n      read_zero_outer[0] <= mode == MODE_SNAPSHOT;\n    end\n")],
        "beside": [],
        "expose": [],
        "varying": ["read_zero_outer", "window_c", "window_d", "k3", "k2", "k1", "k1_delayed", "h2", "h1", "h0",
                    "rounded", "y"],
        "body": """
  (* anyseq *) logic dp_rst, cmd_arm, pass_start, stream_start, snapshot_start, run_stop, out_pop;
  (* anyseq *) logic [31:0] run_scale;
  (* anyseq *) logic [45:0] run_position;
  (* anyseq *) logic [127:0] win_data;
  (* anyseq *) logic [15:0] cap_count;

  logic run_done_o, win_req_o, win_zero_o, res_valid_o, out_valid_o;
  logic run_done_m, win_req_m, win_zero_m, res_valid_m, out_valid_m;
  logic [47:0] win_slot_o, win_slot_m;
  logic [15:0] release_ptr_o, release_ptr_m;
  logic [31:0] res_sample_o, res_sample_m, out_sample_o, out_sample_m;

  wombat_resampler u_original (.clk, .rst_n, .dp_rst, .scan_en (1'b0), .cmd_arm, .pass_start, .stream_start,
    .snapshot_start, .run_stop, .run_scale, .run_position, .run_done (run_done_o), .win_req (win_req_o),
    .win_slot (win_slot_o), .win_zero (win_zero_o), .win_data, .cap_count, .release_ptr (release_ptr_o),
    .res_valid (res_valid_o), .res_sample (res_sample_o), .out_valid (out_valid_o), .out_sample (out_sample_o),
    .out_pop {ports_o});

  wombat_resampler_mutant u_mutant (.clk, .rst_n, .dp_rst, .scan_en (1'b0), .cmd_arm, .pass_start, .stream_start,
    .snapshot_start, .run_stop, .run_scale, .run_position, .run_done (run_done_m), .win_req (win_req_m),
    .win_slot (win_slot_m), .win_zero (win_zero_m), .win_data, .cap_count, .release_ptr (release_ptr_m),
    .res_valid (res_valid_m), .res_sample (res_sample_m), .out_valid (out_valid_m), .out_sample (out_sample_m),
    .out_pop {ports_m});

  always_comb begin
    begin
      // Contract: the sequencer starts no pass while the snapshot streams
      if (CONTRACT) assume (!rst_n || !pass_start || O(mode) != 2'd3);

      // Outputs, and the window of every valid sample. The Farrow stages behind the window are the
      // same code in both units and carry a sample only with its valid bit, so they are not compared.
      assert ({run_done_o, win_req_o, win_slot_o, win_zero_o, release_ptr_o, res_valid_o, out_valid_o}
              == {run_done_m, win_req_m, win_slot_m, win_zero_m, release_ptr_m, res_valid_m, out_valid_m});
      assert (!O(farrow_valid[0]) || {O(window_c[0]), O(window_c[1]), O(window_d[0]), O(window_d[1])}
                                     == {M(window_c[0]), M(window_c[1]), M(window_d[0]), M(window_d[1])});

      // Helpers for induction: the flag where a sample is issued, and the flag of each valid sample
      if (HELPERS) begin
        assert (!rst_n || O(spacing) != 2'd0 || O(mode) == 2'd0 || M(read_zero_outer[0]) == (O(mode) == 2'd3));
        for (int stage = 0; stage < 5; stage++) begin
          assert (!O(read_valid[stage]) || O(read_zero_outer[stage]) == M(read_zero_outer[stage]));
        end
      end
    end
  end
""",
    },
    "103": {
        "title": "reference fetch flag not cleared on a word load",
        "unit": "wombat_reference",
        "edits": [("end else if (load_word & fetched) begin\n        fetched <= 1'b0;",
                   "end else if (1'b0 & fetched) begin\n        fetched <= 1'b0;")],
        "beside": [],
        "expose": ["expose wombat_reference*/w:bank_enable wombat_reference*/w:bank_write wombat_reference*/w:bank_read "
                   "wombat_reference*/w:bank_address wombat_reference*/w:write_data wombat_reference*/w:write_mask",
                   "expose -input wombat_reference*/w:read_data?0? wombat_reference*/w:read_data?1?"],
        "varying": ["fetched"],
        "body": """
  (* anyseq *) logic dp_rst, ref_wr, pass_start, run_stop, tap_take;
  (* anyseq *) logic [10:0] ref_addr;
  (* anyseq *) logic [15:0] ref_tap;
  (* anyseq *) logic [63:0] read_0, read_1;

  logic tap_ready_o, tap_valid_o, tap_first_o, tap_last_o, tap_down_o;
  logic tap_ready_m, tap_valid_m, tap_first_m, tap_last_m, tap_down_m;
  logic [15:0] tap_data_o, tap_data_m;
  logic [1:0] bank_enable_o, bank_enable_m;
  logic bank_write_o, bank_write_m, bank_read_o, bank_read_m;
  logic [7:0] bank_address_o, bank_address_m;
  logic [63:0] write_data_o, write_data_m, write_mask_o, write_mask_m;

  wombat_reference u_original (.clk, .rst_n, .dp_rst, .scan_en (1'b0), .ref_wr, .ref_addr, .ref_tap,
    .pass_start, .run_stop, .tap_take, .tap_ready (tap_ready_o), .tap_data (tap_data_o),
    .tap_valid (tap_valid_o), .tap_first (tap_first_o), .tap_last (tap_last_o), .tap_down (tap_down_o),
    .bank_enable (bank_enable_o), .bank_write (bank_write_o), .bank_read (bank_read_o),
    .bank_address (bank_address_o), .write_data (write_data_o), .write_mask (write_mask_o),
    .\\read_data[0] (read_0), .\\read_data[1] (read_1) {ports_o});

  wombat_reference_mutant u_mutant (.clk, .rst_n, .dp_rst, .scan_en (1'b0), .ref_wr, .ref_addr, .ref_tap,
    .pass_start, .run_stop, .tap_take, .tap_ready (tap_ready_m), .tap_data (tap_data_m),
    .tap_valid (tap_valid_m), .tap_first (tap_first_m), .tap_last (tap_last_m), .tap_down (tap_down_m),
    .bank_enable (bank_enable_m), .bank_write (bank_write_m), .bank_read (bank_read_m),
    .bank_address (bank_address_m), .write_data (write_data_m), .write_mask (write_mask_m),
    .\\read_data[0] (read_0), .\\read_data[1] (read_1) {ports_m});

  always_comb begin
    begin
      // Contract: the correlator takes a tap only when one is ready
      if (CONTRACT) assume (!rst_n || dp_rst || !tap_take || tap_ready_o);

      // Outputs, with the tap word judged where it is taken
      assert ({tap_ready_o, tap_valid_o, tap_first_o, tap_last_o, tap_down_o}
              == {tap_ready_m, tap_valid_m, tap_first_m, tap_last_m, tap_down_m});
      assert (!tap_ready_o || tap_data_o == tap_data_m);

      // Bank pins
      assert ({bank_enable_o, bank_write_o, bank_read_o, bank_address_o}
              == {bank_enable_m, bank_write_m, bank_read_m, bank_address_m});
      assert ({write_data_o, write_mask_o} == {write_data_m, write_mask_m});

      // Helpers for induction
      if (HELPERS) begin
        assert (!O(bank_read) || !O(fetched));
        assert (!O(capture) || !O(fetched));
        assert (!O(bank_read) || !O(capture));
        assert (!O(active) || O(word_loaded) || O(step) == 12'd0);
        assert (!O(fetched) || M(fetched));
        assert (O(fetched) == M(fetched) || !O(active)
                || (O(word_loaded) && O(step) < 12'd2048
                    && ((O(bank_read) && O(step[1:0]) == 2'd0) || (O(capture) && O(step[1:0]) <= 2'd1))));
      end
    end
  end
""",
    },
}

# Mutants of Wombat-DSA-4LP's draw, on the level's own sources
LEVEL_LP = "build/wombat4_lp/src"

RESAMPLER_LP = """
  (* anyseq *) logic dp_rst, cmd_arm, pass_start, stream_start, snapshot_start, run_stop, out_pop;
  (* anyseq *) logic [31:0] run_scale;
  (* anyseq *) logic [45:0] run_position;
  (* anyseq *) logic [127:0] win_data;
  (* anyseq *) logic [15:0] cap_count;

  logic run_done_o, win_req_o, win_zero_o, win_full_o, res_valid_o, out_valid_o;
  logic run_done_m, win_req_m, win_zero_m, win_full_m, res_valid_m, out_valid_m;
  logic [47:0] win_slot_o, win_slot_m;
  logic [1:0] win_shift_o, win_shift_m;
  logic [15:0] release_ptr_o, release_ptr_m;
  logic [31:0] res_sample_o, res_sample_m, out_sample_o, out_sample_m;

  wombat_resampler u_original (.clk, .rst_n, .dp_rst, .scan_en (1'b0), .cmd_arm, .pass_start, .stream_start,
    .snapshot_start, .run_stop, .run_scale, .run_position, .run_done (run_done_o), .win_req (win_req_o),
    .win_slot (win_slot_o), .win_zero (win_zero_o), .win_full (win_full_o), .win_shift (win_shift_o), .win_data,
    .cap_count, .release_ptr (release_ptr_o), .res_valid (res_valid_o), .res_sample (res_sample_o),
    .out_valid (out_valid_o), .out_sample (out_sample_o), .out_pop {ports_o});

  wombat_resampler_mutant u_mutant (.clk, .rst_n, .dp_rst, .scan_en (1'b0), .cmd_arm, .pass_start, .stream_start,
    .snapshot_start, .run_stop, .run_scale, .run_position, .run_done (run_done_m), .win_req (win_req_m),
    .win_slot (win_slot_m), .win_zero (win_zero_m), .win_full (win_full_m), .win_shift (win_shift_m), .win_data,
    .cap_count, .release_ptr (release_ptr_m), .res_valid (res_valid_m), .res_sample (res_sample_m),
    .out_valid (out_valid_m), .out_sample (out_sample_m), .out_pop {ports_m});
"""

# The shift loaded in every cycle, and a wrong shift at every request as the planted fault
WIN_SHIFT_ALWAYS = ("        win_full <= ~window_reuse;\n        win_shift <= window_move[1:0];\n      end\n",
                    "        win_full <= ~window_reuse;\n      end\n      if (1'b1) begin\n"
                    "        win_shift <= window_move[1:0];\n      end\n")
WIN_SHIFT_WRONG = ("win_shift <= window_move[1:0];", "win_shift <= issue ? window_move[1:0] + 2'd1 : window_move[1:0];")

# Farrow stages behind the window registers, which the solver cannot close through their multipliers
FARROW_STAGES = ["k3", "k2", "k1", "k1_delayed", "h2", "h1", "h0", "rounded", "y"]


def window_equal(prefix):
    """Assertion that the resampler's four window registers are equal in both units"""
    words = [f"window_{word}[{part}]" for word in "abcd" for part in range(2)]
    original = ", ".join(f"O({prefix}{word})" for word in words)
    mutant = ", ".join(f"M({prefix}{word})" for word in words)
    return f"      assert ({{{original}}}\n              == {{{mutant}}});\n"


# The resampler and the crossbar as the core connects them, with the pool's read data free
WINDOW_PAIR = """\
module wombat_window_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dp_rst,
  input  logic         cmd_arm,
  input  logic         pass_start,
  input  logic         stream_start,
  input  logic         snapshot_start,
  input  logic         run_stop,
  input  logic [31:0]  run_scale,
  input  logic [45:0]  run_position,
  output logic         run_done,
  output logic         win_req,
  output logic [47:0]  win_slot,
  output logic         win_zero,
  output logic         win_full,
  output logic [1:0]   win_shift,
  output logic [127:0] win_data,
  output logic [15:0]  release_ptr,
  output logic         res_valid,
  output logic [31:0]  res_sample,
  output logic         out_valid,
  output logic [31:0]  out_sample,
  input  logic         out_pop,
  input  logic         snap_req,
  input  logic [11:0]  snap_slot,
  output logic         snap_valid,
  output logic [31:0]  snap_data,
  input  logic         cap_valid,
  input  logic [31:0]  cap_sample,
  output logic         cap_pop,
  input  logic         cap_busy,
  input  logic [2:0]   seq_state,
  output logic [15:0]  cap_count,
  output logic         cap_armed,
  output logic         cap_snapshot_full,
  output logic         cap_tail_ready,
  output logic         cap_drop,
  output logic [7:0]   bank_enable,
  output logic [7:0]   bank_write,
  output logic [71:0]  bank_address,
  output logic [31:0]  bank_write_data,
  input  logic [255:0] bank_data
);

  wombat_resampler u_resampler (.clk, .rst_n, .dp_rst, .scan_en (1'b0), .cmd_arm, .pass_start, .stream_start,
    .snapshot_start, .run_stop, .run_scale, .run_position, .run_done, .win_req, .win_slot, .win_zero, .win_full,
    .win_shift, .win_data, .cap_count, .release_ptr, .res_valid, .res_sample, .out_valid, .out_sample, .out_pop);

  wombat_crossbar u_crossbar (.clk, .reset_n (rst_n), .scan_en (1'b0), .win_req, .win_slot, .win_zero, .win_full,
    .win_shift, .win_data, .snap_req, .snap_slot, .snap_valid, .snap_data, .cap_valid, .cap_sample, .cap_pop,
    .cmd_arm, .cap_busy, .release_ptr, .seq_state, .cap_count, .cap_armed, .cap_snapshot_full, .cap_tail_ready,
    .cap_drop, .bank_enable, .bank_write, .bank_address, .bank_write_data, .bank_data);

endmodule
"""

MUTANTS["97"] = {
    "title": "issue inverted where the resampler loads read_zero_outer",
    "level": LEVEL_LP,
    "unit": "wombat_resampler",
    "edits": MUTANTS["96"]["edits"],
    "beside": [],
    "expose": [],
    "varying": MUTANTS["96"]["varying"],
    "body": RESAMPLER_LP + """
  always_comb begin
    begin
      // Contract: the sequencer starts no pass while the snapshot streams
      if (CONTRACT) assume (!rst_n || !pass_start || O(mode) != 2'd3);

      // Outputs, and the window of every valid sample, as for mutant 96
      assert ({run_done_o, win_req_o, win_slot_o, win_zero_o, win_full_o, win_shift_o, release_ptr_o, res_valid_o,
               out_valid_o}
              == {run_done_m, win_req_m, win_slot_m, win_zero_m, win_full_m, win_shift_m, release_ptr_m, res_valid_m,
                  out_valid_m});
      assert (!O(farrow_valid[0]) || {O(window_c[0]), O(window_c[1]), O(window_d[0]), O(window_d[1])}
                                     == {M(window_c[0]), M(window_c[1]), M(window_d[0]), M(window_d[1])});

      // Helpers for induction: the flag where a sample is issued, and the flag of each valid sample
      if (HELPERS) begin
        assert (!rst_n || O(spacing) != 2'd0 || O(mode) == 2'd0 || M(read_zero_outer[0]) == (O(mode) == 2'd3));
        for (int stage = 0; stage < 5; stage++) begin
          assert (!O(read_valid[stage]) || O(read_zero_outer[stage]) == M(read_zero_outer[stage]));
        end
      end
    end
  end
""",
}

MUTANTS["101"] = {
    "title": "issue stuck at 1 where the resampler loads win_shift",
    "level": LEVEL_LP,
    "unit": "wombat_resampler",
    "edits": [WIN_SHIFT_ALWAYS],
    "fault": WIN_SHIFT_WRONG,
    "beside": [],
    "expose": [],
    "varying": FARROW_STAGES,
    "body": RESAMPLER_LP + """
  always_comb begin
    begin
      // Outputs, with the shift judged where a window is requested, and the window registers in place of
      // the Farrow stages
      assert ({run_done_o, win_req_o, win_slot_o, win_zero_o, win_full_o, release_ptr_o, res_valid_o, out_valid_o}
              == {run_done_m, win_req_m, win_slot_m, win_zero_m, win_full_m, release_ptr_m, res_valid_m, out_valid_m});
      assert (!win_req_o || win_shift_o == win_shift_m);
""" + window_equal("") + """    end
  end
""",
}

MUTANTS["101-crossbar"] = {
    "title": "issue stuck at 1 where the resampler loads win_shift, with the crossbar",
    "level": LEVEL_LP,
    "unit": "wombat_resampler",
    "edits": [WIN_SHIFT_ALWAYS],
    "fault": WIN_SHIFT_WRONG,
    "beside": ["wombat_crossbar"],
    "pair": WINDOW_PAIR,
    "expose": [],
    "varying": ["u_resampler.win_shift", "u_crossbar.window_stage_shift",
                *[f"u_resampler.{name}" for name in FARROW_STAGES]],
    "body": """
  (* anyseq *) logic dp_rst, cmd_arm, pass_start, stream_start, snapshot_start, run_stop, out_pop;
  (* anyseq *) logic snap_req, cap_valid, cap_busy;
  (* anyseq *) logic [31:0] run_scale, cap_sample;
  (* anyseq *) logic [45:0] run_position;
  (* anyseq *) logic [11:0] snap_slot;
  (* anyseq *) logic [2:0] seq_state;
  (* anyseq *) logic [255:0] bank_data;

  logic run_done_o, win_req_o, win_zero_o, win_full_o, res_valid_o, out_valid_o;
  logic run_done_m, win_req_m, win_zero_m, win_full_m, res_valid_m, out_valid_m;
  logic [47:0] win_slot_o, win_slot_m;
  logic [1:0] win_shift_o, win_shift_m;
  logic [127:0] win_data_o, win_data_m;
  logic [15:0] release_ptr_o, release_ptr_m;
  logic [31:0] res_sample_o, res_sample_m, out_sample_o, out_sample_m;
  logic snap_valid_o, cap_pop_o, cap_armed_o, cap_snapshot_full_o, cap_tail_ready_o, cap_drop_o;
  logic snap_valid_m, cap_pop_m, cap_armed_m, cap_snapshot_full_m, cap_tail_ready_m, cap_drop_m;
  logic [31:0] snap_data_o, snap_data_m, bank_write_data_o, bank_write_data_m;
  logic [15:0] cap_count_o, cap_count_m;
  logic [7:0] bank_enable_o, bank_enable_m, bank_write_o, bank_write_m;
  logic [71:0] bank_address_o, bank_address_m;

  wombat_window_pair u_original (.clk, .rst_n, .dp_rst, .cmd_arm, .pass_start, .stream_start, .snapshot_start,
    .run_stop, .run_scale, .run_position, .run_done (run_done_o), .win_req (win_req_o), .win_slot (win_slot_o),
    .win_zero (win_zero_o), .win_full (win_full_o), .win_shift (win_shift_o), .win_data (win_data_o),
    .release_ptr (release_ptr_o), .res_valid (res_valid_o), .res_sample (res_sample_o), .out_valid (out_valid_o),
    .out_sample (out_sample_o), .out_pop, .snap_req, .snap_slot, .snap_valid (snap_valid_o), .snap_data (snap_data_o),
    .cap_valid, .cap_sample, .cap_pop (cap_pop_o), .cap_busy, .seq_state, .cap_count (cap_count_o),
    .cap_armed (cap_armed_o), .cap_snapshot_full (cap_snapshot_full_o), .cap_tail_ready (cap_tail_ready_o),
    .cap_drop (cap_drop_o), .bank_enable (bank_enable_o), .bank_write (bank_write_o),
    .bank_address (bank_address_o), .bank_write_data (bank_write_data_o), .bank_data {ports_o});

  wombat_window_pair_mutant u_mutant (.clk, .rst_n, .dp_rst, .cmd_arm, .pass_start, .stream_start, .snapshot_start,
    .run_stop, .run_scale, .run_position, .run_done (run_done_m), .win_req (win_req_m), .win_slot (win_slot_m),
    .win_zero (win_zero_m), .win_full (win_full_m), .win_shift (win_shift_m), .win_data (win_data_m),
    .release_ptr (release_ptr_m), .res_valid (res_valid_m), .res_sample (res_sample_m), .out_valid (out_valid_m),
    .out_sample (out_sample_m), .out_pop, .snap_req, .snap_slot, .snap_valid (snap_valid_m), .snap_data (snap_data_m),
    .cap_valid, .cap_sample, .cap_pop (cap_pop_m), .cap_busy, .seq_state, .cap_count (cap_count_m),
    .cap_armed (cap_armed_m), .cap_snapshot_full (cap_snapshot_full_m), .cap_tail_ready (cap_tail_ready_m),
    .cap_drop (cap_drop_m), .bank_enable (bank_enable_m), .bank_write (bank_write_m),
    .bank_address (bank_address_m), .bank_write_data (bank_write_data_m), .bank_data {ports_m});

  always_comb begin
    begin
      // Crossbar outputs: bank pins, window data, snapshot data and capture
      assert ({bank_enable_o, bank_write_o, bank_address_o, bank_write_data_o}
              == {bank_enable_m, bank_write_m, bank_address_m, bank_write_data_m});
      assert (win_data_o == win_data_m);
      assert ({snap_valid_o, snap_data_o, cap_pop_o, cap_count_o, cap_armed_o, cap_snapshot_full_o, cap_tail_ready_o,
               cap_drop_o}
              == {snap_valid_m, snap_data_m, cap_pop_m, cap_count_m, cap_armed_m, cap_snapshot_full_m, cap_tail_ready_m,
                  cap_drop_m});

      // Resampler outputs but the shift, and its window registers in place of the Farrow stages
      assert ({run_done_o, win_req_o, win_slot_o, win_zero_o, win_full_o, release_ptr_o, res_valid_o, out_valid_o}
              == {run_done_m, win_req_m, win_slot_m, win_zero_m, win_full_m, release_ptr_m, res_valid_m, out_valid_m});
""" + window_equal("u_resampler.") + """

      // Helpers for induction: the shift of each request and of each crossbar stage that holds one
      if (HELPERS) begin
        assert (!win_req_o || win_shift_o == win_shift_m);
        assert (!O(u_crossbar.window_stage_valid[0])
                || O(u_crossbar.window_stage_shift[0]) == M(u_crossbar.window_stage_shift[0]));
        assert (!O(u_crossbar.window_stage_valid[1])
                || O(u_crossbar.window_stage_shift[1]) == M(u_crossbar.window_stage_shift[1]));
        assert (!O(u_crossbar.window_stage_valid[2])
                || O(u_crossbar.window_stage_shift[2]) == M(u_crossbar.window_stage_shift[2]));
      end
    end
  end
""",
}

# With more than two lanes the last tap of a half finishes in lane 2 or 3 only after further outputs, so
# the contract of mutant 100 is widened to the TAPS - 1 outputs after the last tap.
MUTANTS["102"] = {
    **MUTANTS["100"],
    "level": LEVEL_LP,
    "body": MUTANTS["100"]["body"]
    .replace("""  always_ff @(posedge clk) begin
    last_taken <=""", """  logic [3:0] owed = 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || run_stop || dp_rst || pass_start) begin
      owed <= 4'd0;
    end else if (res_valid & tap_valid & tap_last) begin
      owed <= 4'({taps} - 1);
    end else if (owed != 4'd0) begin
      owed <= owed - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    last_taken <=""")
    .replace("""      // Contract: the output after the last tap of a half follows in the next cycle, unless the pass ends
      if (CONTRACT) assume (!rst_n || !last_taken || res_valid);""",
             """      // Contract: the TAPS - 1 outputs after the last tap of a half follow in the next cycles, unless the pass ends
      if (CONTRACT) assume (!rst_n || owed == 4'd0 || res_valid);""")
    .replace("""        assert (!collecting || O(sum_done) == M(sum_done));""",
             """        assert (!collecting || O(sum_done) == M(sum_done));
        for (int lane = 0; lane < {taps}; lane++) begin
          assert (!collecting || !(O(line_valid[lane]) && O(line_last[lane])) || owed >= 4'({taps} - 1 - lane));
        end"""),
}
MUTANTS["104"] = {**MUTANTS["103"], "level": LEVEL_LP}


def say(text):
    print(f"mutant sequential: {text}", flush=True)


def enabled_flops(source):
    """Turn flops on each gated clock into flops on clk with the gate's enable"""
    gates = re.findall(r"wombat_clock_gate \w+ \(\s*\.clock\s*\(clk\),\s*\.enable\s*\(([^()]*)\),"
                       r"\s*\.test_enable\s*\(scan_en\),\s*\.gated_clock\s*\((\w+)\)\s*\);", source)
    if not gates:
        raise RuntimeError("no clock gate on clk")
    for enable, clock in gates:
        if source.count(f"always_ff @(posedge {clock}") == 0:
            raise RuntimeError(f"no flops on {clock}")
        source = source.replace(f"always_ff @(posedge {clock}) begin", f"always_ff @(posedge clk) if ({enable}) begin")
        while True:
            found = re.search(rf"always_ff @\(posedge {clock} or negedge (\w+)\) begin\n", source)
            if not found:
                break
            start, reset_name = found.start(), found.group(1)
            reset = source.index(f"if (!{reset_name}) begin", start)
            if source[found.end():reset].strip():
                raise RuntimeError("a reset flop block does not open with its reset")

            # Find the end of the reset branch and put the enable on its else
            depth = 0
            for match in re.finditer(r"\b(begin|end)\b", source[reset:]):
                depth += 1 if match.group(1) == "begin" else -1
                if depth == 0:
                    close = reset + match.end()
                    break
            tail = source[close:]
            if not tail.lstrip().startswith("else "):
                raise RuntimeError("a reset branch has no else")
            gap = len(tail) - len(tail.lstrip())
            source = (source[:start] + f"always_ff @(posedge clk or negedge {reset_name}) begin\n"
                      + source[found.end():close] + tail[:gap] + f"else if ({enable}) " + tail[gap + len("else "):])

    # Every flop must now be on clk
    left = set(re.findall(r"always_ff @\(posedge (\w+)", source)) - {"clk"}
    if left:
        raise RuntimeError(f"flops left on {', '.join(sorted(left))}")
    return source


def model(name, work, rtl, fault):
    """Write the proof models of the original and mutated units"""
    spec = MUTANTS[name]
    files = []
    for unit in [spec["unit"], *spec["beside"]]:
        source = (rtl / f"{unit}.sv").read_text()

        # Leave out the unit's own concurrent assertions, which the open front end doesn't read
        source = re.sub(r"^\s*assert_\w+: assert property[^;]*;\n", "", source, flags=re.M)
        source = re.sub(r"^\s*property \w+;.*?endproperty\n", "", source, flags=re.M | re.S)
        source = enabled_flops(source)
        (work / f"{unit}.sv").write_text(source)
        files.append(f"{unit}.sv")

        if unit == spec["unit"]:
            for text, replacement in spec["edits"]:
                if source.count(text) != 1:
                    raise RuntimeError(f"{unit}: the text to change is found {source.count(text)} times, not once")
                source = source.replace(text, replacement)

            # Plant a fault in the mutated unit, to see the proof fail
            if fault:
                text, replacement = spec["fault"]
                if source.count(text) != 1:
                    raise RuntimeError(f"{unit}: the text of the fault is found {source.count(text)} times, not once")
                source = source.replace(text, replacement)
            source = source.replace(f"module {unit} ", f"module {unit}_mutant ", 1)
            (work / f"{unit}_mutant.sv").write_text(source)
            files.append(f"{unit}_mutant.sv")

    # Put the units into the wrapper that is compared, once with the mutated unit
    if "pair" in spec:
        top = compared(name)
        (work / f"{top}.sv").write_text(spec["pair"])
        mutant, count = re.subn(rf"^(\s*){spec['unit']} ", rf"\g<1>{spec['unit']}_mutant ", spec["pair"], flags=re.M)
        if count != 1:
            raise RuntimeError(f"{top}: {spec['unit']} is placed {count} times, not once")
        (work / f"{top}_mutant.sv").write_text(mutant.replace(f"module {top} ", f"module {top}_mutant ", 1))
        files += [f"{top}.sv", f"{top}_mutant.sv"]
    (work / "stubs.sv").write_text(STUBS)
    return ["stubs.sv", *files]


def compared(name):
    """The module whose registers are compared: the unit, or the wrapper around it"""
    spec = MUTANTS[name]
    found = re.search(r"^module (\w+)", spec["pair"], re.M) if "pair" in spec else None
    return found.group(1) if found else spec["unit"]


def taps(rtl):
    match = re.search(r"parameter int TAPS = (\d+)", (rtl / "wombat_core.sv").read_text())
    return int(match.group(1))


def prepare_script(name, files, rtl, work):
    spec = MUTANTS[name]
    top = compared(name)
    units = [spec["unit"], f"{spec['unit']}_mutant", *spec["beside"]]
    sized = [unit for unit in units if "parameter int TAPS" in (work / f"{unit}.sv").read_text()]

    # Keep case statements as logic. A ROM's words are state to the solver, which the induction
    # step would start free and apart in the two units.
    lines = [f"read_verilog -sv -formal {' '.join(files)}",
             f"chparam -set TAPS {taps(rtl)} {' '.join(sized)}",
             "hierarchy -check",
             "proc -norom",
             "opt_clean",
             *spec["expose"]]
    if top != spec["unit"]:
        lines.append(f"flatten {top} {top}_mutant")
    lines.append(f"expose -dff {top} {top}_mutant")
    return lines


def registers(name, work, files, rtl):
    """List the registers that expose -dff gives the compared module, with their widths"""
    script = prepare_script(name, files, rtl, work) + [f"write_json registers.json"]
    (work / "registers.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", "registers.ys"], cwd=work, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"yosys could not read the models: {result.stderr.strip()[-400:]}")
    design = json.loads((work / "registers.json").read_text())
    top = compared(name)
    source = (work / f"{top}.sv").read_text()
    declared = set(re.findall(r"^\s*(?:input|output)\s+logic\b[^;]*?(\w+),?\s*$", source, re.M))
    ports = design["modules"][top]["ports"]
    named = set(re.findall(r"\.\\?([\w\[\]]+) \(", MUTANTS[name]["body"]))
    found = {}
    for port, info in ports.items():
        if port in declared or port in named or port.startswith("$"):
            continue
        if info["direction"] != "output":
            continue
        found[port] = len(info["bits"])
    return found


def escaped(port):
    return port if re.fullmatch(r"[A-Za-z_]\w*", port) else f"\\{port} "


def wrapper(name, found, contract, helpers, lanes):
    spec = MUTANTS[name]
    ordered = sorted(found)
    index = {port: number for number, port in enumerate(ordered)}
    declarations = [f"  logic [{found[port] - 1}:0] reg_o_{index[port]}, reg_m_{index[port]};  // {port}"
                    for port in ordered]
    ports_o = "".join(f",\n    .{escaped(port)}(reg_o_{index[port]})" for port in ordered)
    ports_m = "".join(f",\n    .{escaped(port)}(reg_m_{index[port]})" for port in ordered)
    power_up = [f"    assume (reg_o_{index[port]} == reg_m_{index[port]});" for port in ordered]

    def register(match):
        side, text = match.group(1), match.group(2)
        base, _, select = text.partition("[")
        if text in index:
            return f"reg_{side.lower()}_{index[text]}"
        if base in index:
            signal = f"reg_{side.lower()}_{index[base]}"
        elif re.search(rf"\b{base}_o\b", spec["body"]):
            signal = f"{base}_{side.lower()}"
        else:
            raise RuntimeError(f"no register {base} in the unit")
        return signal + (f"[{select}" if select else "")

    body = spec["body"].replace("{ports_o}", ports_o).replace("{ports_m}", ports_m).replace("{taps}", str(lanes))
    body = body.replace("CONTRACT", "1'b1" if contract else "1'b0").replace("HELPERS", "1'b1" if helpers else "1'b0")
    body = re.sub(r"\b([OM])\(([\w\[\]:.]+)\)", register, body)

    # Registers that the mutant leaves alone stay equal in every state that the proof visits
    equal = [f"        assert (reg_o_{index[port]} == reg_m_{index[port]});"
             for port in ordered if port.split("[")[0] not in spec["varying"]]
    lines = [HEADER, *declarations, "",
             "  // Both units power up alike", "  initial begin", *power_up, "  end", body]
    if helpers:
        lines += ["  always_comb begin", *[line[4:] for line in equal], "  end"]
    lines.append("endmodule\n")
    return "\n".join(lines)


def run(name, work, files, rtl, engine, depth, contract, helpers, wall):
    found = registers(name, work, files, rtl)
    (work / "proof_top.sv").write_text(wrapper(name, found, contract, helpers, taps(rtl)))
    script = prepare_script(name, files, rtl, work) + ["read_verilog -sv -formal proof_top.sv", "hierarchy -check -top proof_top",
                                            "proc", "flatten", "cutpoint -blackbox"]
    engines = {"pdr": "abc pdr", "induction": "smtbmc yices"}
    (work / "proof.sby").write_text(
        "[options]\nmode prove\n" + (f"depth {depth}\n" if engine == "induction" else "") + f"timeout {wall}\n\n"
        f"[engines]\n{engines[engine]}\n\n[script]\n" + "\n".join(script) + "\n\n[files]\n"
        + "\n".join([*files, "proof_top.sv"]) + "\n")
    started = time.monotonic()
    result = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, capture_output=True, text=True)
    (work / "sby.out").write_text(result.stdout + result.stderr)
    status = "ERROR"
    for line in (result.stdout + result.stderr).splitlines():
        if "DONE (" in line:
            status = line.split("DONE (")[1].split(",")[0]
    return status, time.monotonic() - started, found


def main():
    parser = argparse.ArgumentParser(description="Prove mutated units equal to the original units from reset")
    parser.add_argument("mutants", nargs="*", default=sorted(MUTANTS), help=f"of {', '.join(MUTANTS)}")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "mutant_sequential")
    parser.add_argument("--engine", choices=["pdr", "induction"], default="induction")
    parser.add_argument("--depth", type=int, default=6, help="induction depth")
    parser.add_argument("--wall", type=int, default=1200, help="seconds before a proof counts as undecided")
    parser.add_argument("--no-contract", action="store_true", help="drop the contract on the unit's inputs")
    parser.add_argument("--no-helpers", action="store_true", help="drop the helper invariants")
    parser.add_argument("--sources", type=Path,
                        help="folder whose rtl/ holds the units, in place of the mutant's own level")
    parser.add_argument("--plant-fault", action="store_true",
                        help="add the mutant's planted fault to the mutated unit, to see the proof fail")
    args = parser.parse_args()

    unknown = [name for name in args.mutants if name not in MUTANTS]
    if unknown:
        print(f"MUTANT SEQUENTIAL FAIL: no model for {', '.join(unknown)}")
        return 1
    faultless = [name for name in args.mutants if args.plant_fault and "fault" not in MUTANTS[name]]
    if faultless:
        print(f"MUTANT SEQUENTIAL FAIL: no planted fault for {', '.join(faultless)}")
        return 1
    for tool in ("yosys", "sby", "yices-smt2", "yosys-abc"):
        if shutil.which(tool) is None:
            print(f"MUTANT SEQUENTIAL FAIL: {tool} is not installed")
            return 1

    failed = []
    for name in args.mutants:
        work = args.work.resolve() / f"mutant_{name}"
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        rtl = (args.sources.resolve() if args.sources else ROOT / MUTANTS[name].get("level", ".")) / "rtl"
        say(f"mutant {name}: {MUTANTS[name]['title']}, {args.engine}"
            + (f" to depth {args.depth}" if args.engine == "induction" else "")
            + ("" if not args.no_contract else ", without the contract")
            + ("" if not args.no_helpers else ", without the helpers")
            + ("" if not args.plant_fault else ", with its planted fault")
            + f", RTL of {rtl}")
        try:
            if not (rtl / f"{MUTANTS[name]['unit']}.sv").exists():
                raise RuntimeError(f"no {MUTANTS[name]['unit']}.sv in {rtl}")
            files = model(name, work, rtl, args.plant_fault)
            status, seconds, found = run(name, work, files, rtl, args.engine, args.depth, not args.no_contract,
                                         not args.no_helpers, args.wall)
        except RuntimeError as error:
            say(f"mutant {name}: {error}")
            status, seconds, found = "ERROR", 0.0, {}
        say(f"mutant {name}: {status} after {seconds:.0f} s, {len(found)} registers a unit, see {work / 'sby.out'}")
        if status != "PASS":
            failed.append(name)

    if failed:
        print(f"MUTANT SEQUENTIAL FAIL: {', '.join(failed)} not proved")
        return 1
    print(f"MUTANT SEQUENTIAL PASS: {', '.join(args.mutants)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
