`timescale 1ns / 1ps

package b12_checks_pkg;

  localparam int REPORTED = 10;

  int     drain_enable_units;
  int     drain_clear_units;
  int     bank_units;
  int     bank_parameter = -1;
  longint failures;

  // drain enable
  longint enable_falls;
  longint falls_ready_high;
  longint falls_ready_low;
  longint falls_half_loaded;
  longint falls_beat_held;
  longint disabled_edges;
  longint disabled_ready_changes;
  longint held_beats_kept;

  // staging rows and idle clears
  longint writes_checked;
  int     highest_row = -1;
  int     rows_in_use;
  int     clear_banks;
  longint idle_clears_checked;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORTED)
      $display("BENCH FAIL: %s", message);
  endfunction

  function automatic void summary();
    $display("b12 checks, drain enable: %0d falls (dr_ready high %0d, low %0d; half-loaded beat %0d; beat held %0d), %0d edges judged disabled, %0d dr_ready changes while disabled, %0d held beats kept",
             enable_falls, falls_ready_high, falls_ready_low, falls_half_loaded, falls_beat_held, disabled_edges,
             disabled_ready_changes, held_beats_kept);
    $display("b12 checks, staging rows: %0d writes in %0d banks, highest row %0d, rows in use 0 to %0d",
             writes_checked, bank_units, highest_row, rows_in_use - 1);
    if (clear_banks == 0)
      $display("b12 checks, idle clears: no bank has a second-pass row at %0d banks", bank_parameter);
    else
      $display("b12 checks, idle clears: %0d banks judged, %0d idle cycles with a second-pass row addressed",
               clear_banks, idle_clears_checked);
  endfunction

  // empty when every checker was bound once and none failed
  function automatic string problems();
    if (drain_enable_units != 1 || drain_clear_units != 1)
      return $sformatf("drain checkers bound %0d and %0d times, expected once each", drain_enable_units, drain_clear_units);
    if (bank_parameter < 0 || bank_units != bank_parameter)
      return $sformatf("row checkers bound to %0d banks of %0d", bank_units, bank_parameter);
    if (failures != 0)
      return $sformatf("%0d white-box check failures", failures);
    return "";
  endfunction

endpackage

// no new beat from the edge after the drain enable falls; values are sampled as each edge triggers, so
// one edge's sample holds what the next edge's outputs are formed from
module drain_enable_check (
  input logic          clk,
  input logic          reset,
  input logic          drain_enable,
  input logic          partial,
  input logic          dr_valid,
  input logic          dr_ready,
  input logic [1023:0] dr_data,
  input logic [15:0]   dr_elem_valid,
  input logic [2:0]    dr_vector_id,
  input logic [3:0]    dr_group
);

  import b12_checks_pkg::*;

  initial drain_enable_units++;

  bit            started = 1'b0;
  logic          last_reset;
  logic          last_enable;
  logic          last_valid;
  logic          last_ready;
  logic [1023:0] last_data;
  logic [15:0]   last_elem_valid;
  logic [2:0]    last_vector;
  logic [3:0]    last_group;
  realtime       fell_at;

  always @(posedge clk) begin
    if (started && last_reset === 1'b0 && reset === 1'b0) begin
      if (last_enable === 1'b1 && drain_enable === 1'b0) begin
        enable_falls++;
        fell_at = $realtime;
        if (dr_ready === 1'b1)
          falls_ready_high++;
        else
          falls_ready_low++;
        if (partial === 1'b1)
          falls_half_loaded++;
        if (dr_valid === 1'b1 && dr_ready !== 1'b1)
          falls_beat_held++;
      end

      if (last_enable === 1'b0) begin
        disabled_edges++;
        if (drain_enable === 1'b0 && dr_ready !== last_ready)
          disabled_ready_changes++;
        if (dr_valid !== 1'b0) begin
          if (last_valid !== 1'b1 || last_ready !== 1'b0)
            fail($sformatf("drain enable: new beat of vector %0d group %0d at %0.3f ns, with the drain enable low since the edge at %0.3f ns",
                           dr_vector_id, dr_group, $realtime, fell_at));
          else if (dr_data !== last_data || dr_elem_valid !== last_elem_valid || dr_vector_id !== last_vector
                   || dr_group !== last_group)
            fail($sformatf("drain enable: held beat of vector %0d group %0d changed at %0.3f ns while disabled",
                           last_vector, last_group, $realtime));
          else
            held_beats_kept++;
        end
      end
    end

    started         = 1'b1;
    last_reset      = reset;
    last_enable     = drain_enable;
    last_valid      = dr_valid;
    last_ready      = dr_ready;
    last_data       = dr_data;
    last_elem_valid = dr_elem_valid;
    last_vector     = dr_vector_id;
    last_group      = dr_group;
  end

endmodule

// with no clear issued, the second-pass clear address still names the last group taken; in every bank
// whose second-pass rows lie in groups 1 to 14 only, that row must then hold no set element-valid bit
module drain_clear_check #(
  parameter  int NUM_BANKS = 16,
  localparam int ROWS      = (256 + NUM_BANKS - 1) / NUM_BANKS
) (
  input logic       clk,
  input logic       reset,
  input logic       clear_valid,
  input logic [2:0] clear_vector,
  input logic [3:0] clear_group,
  input logic [6:0] clear_high_address
);

  import b12_checks_pkg::*;

  function automatic bit second_pass(int bank, int group);
    for (int lane = 0; lane < 16; lane++) begin
      int element = 16 * group + lane;
      if (NUM_BANKS < 16 && element % NUM_BANKS == bank && element / NUM_BANKS != (16 * group) / NUM_BANKS)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit judged(int bank);
    bit any = 1'b0;
    if (second_pass(bank, 0) || second_pass(bank, 15))
      return 1'b0;
    for (int group = 1; group < 15; group++)
      any |= second_pass(bank, group);
    return any;
  endfunction

  initial drain_clear_units++;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    if (judged(bank)) begin : g_judged
      // the bank slice beside this drain unit
      wire [127:0] bitmap = u_bank[bank].bitmap;

      initial clear_banks++;

      always @(posedge clk) begin
        if (reset === 1'b0 && clear_valid === 1'b0 && second_pass(bank, int'(clear_group))) begin
          idle_clears_checked++;
          if (bitmap[clear_high_address] !== 1'b0)
            fail($sformatf("idle clear: bank %0d row %0d (vector %0d group %0d, second pass) holds a set element-valid bit at %0.3f ns with no clear issued",
                           bank, clear_high_address, clear_vector, clear_group, $realtime));
        end
      end
    end
  end

endmodule

// no write above the rows of the vector IDs below the capacity
module bank_row_check #(
  parameter  int NUM_BANKS = 16,
  localparam int ROWS      = (256 + NUM_BANKS - 1) / NUM_BANKS,
  localparam int VEC_CAP   = 128 / ROWS
) (
  input logic       clk,
  input logic       reset,
  input logic       write_enable,
  input logic [6:0] write_address
);

  import b12_checks_pkg::*;

  initial begin
    bank_units++;
    bank_parameter = NUM_BANKS;
    rows_in_use = VEC_CAP * ROWS;
  end

  always @(posedge clk) begin
    if (reset === 1'b0 && write_enable === 1'b1) begin
      writes_checked++;
      if ($isunknown(write_address))
        fail($sformatf("staging rows: write to an unknown row at %0.3f ns", $realtime));
      else begin
        if (int'(write_address) > highest_row)
          highest_row = int'(write_address);
        if (int'(write_address) >= VEC_CAP * ROWS)
          fail($sformatf("staging rows: write to row %0d at %0.3f ns, past row %0d of vector ID %0d", write_address,
                         $realtime, VEC_CAP * ROWS - 1, VEC_CAP - 1));
      end
    end
  end

endmodule

// bound by module, so that any bench finds the units
module b12_binds;

  bind grc_drain drain_enable_check u_enable_check (
    .clk           (clk),
    .reset         (reset),
    .drain_enable  (drain_enable),
    .partial       (partial),
    .dr_valid      (dr_valid),
    .dr_ready      (dr_ready),
    .dr_data       (dr_data),
    .dr_elem_valid (dr_elem_valid),
    .dr_vector_id  (dr_vector_id),
    .dr_group      (dr_group)
  );

  bind grc_drain drain_clear_check #(.NUM_BANKS(NUM_BANKS)) u_clear_check (
    .clk                (clk),
    .reset              (reset),
    .clear_valid        (clear_valid),
    .clear_vector       (clear_vector),
    .clear_group        (clear_group),
    .clear_high_address (clear_high_address)
  );

  bind grc_bank bank_row_check #(.NUM_BANKS(NUM_BANKS)) u_row_check (
    .clk           (clk),
    .reset         (reset),
    .write_enable  (write_enable),
    .write_address (write_address)
  );

endmodule
