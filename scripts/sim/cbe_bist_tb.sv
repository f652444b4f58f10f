`timescale 1ns/1ps

// Memory BIST of both netlists as the SoC runs it at cold start. After both resets a BIST command goes in
// over the ring, the March runs through every macro's BIST port on clk, and the status read back over the
// ring must show the BIST done with no fail bit. The bench also counts each macro's March operations at its
// pins, and in a broken run holds one bit of one macro's A_DOUT, or another net, at 0.
module cbe_bist_tb;
  import cbe_pkg::*;

  localparam real CLK_PERIOD_NS = 8.695;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RESET_NS = 4 * RING_PERIOD_NS;
  localparam int START_CYCLES = 8;
  localparam int SYNC_STAGES = 2;
  localparam int RING_START_CYCLES = 4;
  localparam int STATUS_WAIT_CYCLES = 4;
  localparam int WAIT_LIMIT = 400;
  localparam int BIST_POLL_NS = 2000;
  localparam int BIST_READ_LIMIT = 20;
  localparam int MACROS = 2 * SLOTS + 2;

  // Eleven March operations a word, one a cycle. Six of them write and five read.
  localparam int MARCH_CYCLES = 11 * WORDS;
  localparam int MARCH_WRITES = 6 * WORDS;
  localparam int MARCH_READS = 5 * WORDS;

  // Status word
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_PASS = 3;
  localparam int STATUS_FAIL_LSB = 4;

  // Macros in the order of the status word's fail bits
  string status_names [MACROS] = '{
    "u_code_a[0].u_macro",
    "u_code_a[1].u_macro",
    "u_code_a[2].u_macro",
    "u_code_a[3].u_macro",
    "u_code_b[0].u_macro",
    "u_code_b[1].u_macro",
    "u_code_b[2].u_macro",
    "u_code_b[3].u_macro",
    "u_count_a.u_macro",
    "u_count_b.u_macro"
  };

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  wire cell_ready;
  wire [7:0] mask_data;
  wire mask_user;
  wire mask_last;
  wire mask_valid;
  logic ring_sdi = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  wire ring_sdo;
  wire pd_ack;
  wire [SCAN_CHAINS-1:0] scan_out;

  // No cells, pd_req low and functional mode, as at cold start with VDD_SW good
  cbe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_cell_tdata(24'h0),
    .s_axis_cell_tuser(1'b0),
    .s_axis_cell_tvalid(1'b0),
    .s_axis_cell_tready(cell_ready),
    .m_axis_mask_tdata(mask_data),
    .m_axis_mask_tuser(mask_user),
    .m_axis_mask_tlast(mask_last),
    .m_axis_mask_tvalid(mask_valid),
    .m_axis_mask_tready(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_sdi(ring_sdi),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_sdo(ring_sdo),
    .pd_req(1'b0),
    .pd_ack(pd_ack),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  `include "macro_bist.svh"

  always #(CLK_PERIOD_NS / 2.0) clk = !clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;

  int cycle = 0;
  int errors = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // March operations at each macro's BIST port, sampled at the rising clk edge that the macro takes them on
  int writes [MACROS];
  int reads [MACROS];
  int first_operation [MACROS];
  int last_operation [MACROS];
  int functional_selects [MACROS];

  always @(posedge clk) begin
    cycle++;
    for (int k = 0; k < MACROS; k++) begin
      if (macro_bist_enable[k] === 1'b1 && macro_bist_select[k] === 1'b1) begin
        if (writes[k] + reads[k] == 0) begin
          first_operation[k] = cycle;
        end
        last_operation[k] = cycle;
        writes[k] += macro_bist_write[k] === 1'b1;
        reads[k] += macro_bist_read[k] === 1'b1;
      end
      if (macro_bist_enable[k] === 1'b1 && macro_select[k] !== 1'b0) begin
        functional_selects[k]++;
      end
    end
  end

  // Ring access, driven at the falling edge of ring_clk
  task automatic ring_exchange(input logic [63:0] word_in, output logic [63:0] word_out);
    for (int k = 0; k < 64; k++) begin
      word_out[k] = ring_sdo;
      ring_shift = 1'b1;
      ring_sdi = word_in[k];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_sdi = 1'b0;
  endtask

  task automatic ring_status(output logic [63:0] status);
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    repeat (STATUS_WAIT_CYCLES) @(negedge ring_clk);
    ring_exchange('0, status);
  endtask

  task automatic ring_command(input logic [63:0] word);
    logic [63:0] unused;

    @(negedge ring_clk);
    ring_exchange(word, unused);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // Names of the macros whose fail bits are set
  function automatic string failing_macros(input logic [MACROS-1:0] fail);
    string names;

    names = "";
    for (int k = 0; k < MACROS; k++) begin
      if (fail[k] !== 1'b0) begin
        names = {names, names == "" ? "" : " ", status_names[k], fail[k] === 1'b1 ? "" : " (unknown)"};
      end
    end
    return names;
  endfunction

  initial begin
    logic [63:0] status;
    logic [MACROS-1:0] fail;
    string named;
    int command_cycle;
    int done_cycle;
    int reads_done;
    int waited;
    bit done;

    status = 'x;
    fail = '0;
    named = "no macro";
    command_cycle = 0;
    done_cycle = 0;
    reads_done = 0;
    done = 1'b0;

    // The probes must follow the fail bits' order
    for (int k = 0; k < MACROS; k++) begin
      if (k >= BIST_MACROS || macro_names[k] != status_names[k]) begin
        error($sformatf("macro %0d of the netlist is not %s", k, status_names[k]));
      end
    end
    if (BIST_MACROS != MACROS) begin
      error($sformatf("%0d macros in the netlist, expected %0d", BIST_MACROS, MACROS));
    end

    // Planted fault, broken run only
    plant_fault();
    if (fault_description != "") begin
      $display("planted fault: %s held at 0", fault_description);
    end

    // A step that times out ends the run, since every later step depends on it
    begin : steps

      // Cold reset from an unknown state
      repeat (START_CYCLES) @(negedge clk);
      #(CLK_PERIOD_NS / 3.0);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(RESET_NS);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;

      // The ring ignores its first edges after ring_rst_n
      repeat (RING_START_CYCLES) @(negedge ring_clk);

      // BIST command, which must show as busy in the next status read
      command_cycle = cycle;
      ring_command({1'b1, 63'b0});
      ring_status(status);
      if (status[STATUS_BIST_BUSY] !== 1'b1 || status[STATUS_BIST_DONE] !== 1'b0) begin
        error($sformatf("status %h after the BIST command, expected bist_busy 1 and bist_done 0", status));
      end

      // Status polled from when the March should be over
      #(MARCH_CYCLES * CLK_PERIOD_NS);
      while (!done && reads_done < BIST_READ_LIMIT) begin
        ring_status(status);
        reads_done++;
        done = status[STATUS_BIST_DONE] === 1'b1 && status[STATUS_BIST_BUSY] === 1'b0;
        if (!done) begin
          #(BIST_POLL_NS);
        end
      end
      done_cycle = cycle;
      if (!done) begin
        error($sformatf("BIST not done after %0d status reads, status %h", reads_done, status));
        disable steps;
      end

      // Status as read over the ring
      fail = status[STATUS_FAIL_LSB +: MACROS];
      named = failing_macros(fail);
      if (named == "") begin
        named = "no macro";
      end
      if (status[STATUS_BIST_PASS] !== 1'b1 || fail !== '0) begin
        error($sformatf("BIST failed, status %h, bist_pass %b, bist_fail %b names %s", status,
                        status[STATUS_BIST_PASS], fail, named));
      end
      if (fault_macro != "") begin
        if (named == fault_macro) begin
          $display("the status names the planted macro %s and no other", fault_macro);
        end else begin
          error($sformatf("the status names \"%s\", not the planted macro %s", named, fault_macro));
        end
      end

      // The partition wakes after the BIST, since pd_req is low
      waited = 0;
      while (cell_ready !== 1'b1 && waited < WAIT_LIMIT) begin
        @(negedge clk);
        waited++;
      end
      if (cell_ready !== 1'b1) begin
        error($sformatf("s_axis_cell_tready did not rise in %0d cycles after the BIST", WAIT_LIMIT));
      end
    end

    // March at every macro's pins
    for (int k = 0; k < MACROS; k++) begin
      if (writes[k] != MARCH_WRITES || reads[k] != MARCH_READS
          || last_operation[k] - first_operation[k] + 1 != MARCH_CYCLES) begin
        error($sformatf("%s took %0d writes and %0d reads from cycle %0d to %0d, expected %0d and %0d in %0d cycles",
                        status_names[k], writes[k], reads[k], first_operation[k], last_operation[k], MARCH_WRITES,
                        MARCH_READS, MARCH_CYCLES));
      end
      if (functional_selects[k] != 0) begin
        error($sformatf("%s had A_MEN not low in %0d cycles with A_BIST_EN high", status_names[k],
                        functional_selects[k]));
      end
    end

    // Verdict
    $display("March at %s from cycle %0d to %0d, %0d writes and %0d reads at %.3f ns, %.2f us", status_names[0],
             first_operation[0], last_operation[0], writes[0], reads[0], CLK_PERIOD_NS,
             (last_operation[0] - first_operation[0] + 1) * CLK_PERIOD_NS / 1000.0);
    $display("BIST command at cycle %0d, bist_done read at cycle %0d after %0d status reads, status %h",
             command_cycle, done_cycle, reads_done, status);
    if (errors == 0) begin
      $display("SIM-BIST PASS: %0d macros passed the March, read back over the ring", MACROS);
    end else begin
      $display("SIM-BIST FAIL: %0d errors, bist_fail names %s", errors, named);
    end
    $finish;
  end

endmodule
