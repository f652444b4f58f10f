`timescale 1ns/1ps

// Functional pattern of both netlists, judged at the ports as a tester judges it. After a cold reset the
// bench runs the BIST that every cold start needs, or starts from the lists that it leaves, sends the
// pattern's settings over the ring and streams its frames with no gaps. Every mask byte must equal the
// reference model's. A fault planted on a net of the top before the reset stays for the whole run, and the
// BIST's own result is read but never judged.
module cbe_pattern_tb;
  import cbe_pkg::*;

  localparam real CLK_PERIOD_NS = 8.695;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RESET_NS = 4 * RING_PERIOD_NS;
  localparam int START_CYCLES = 8;
  localparam int WAIT_LIMIT = 400;
  localparam int STATUS_WAIT_CYCLES = 4;
  localparam int STATUS_READ_LIMIT = 20;
  localparam int BIST_POLL_NS = 2000;
  localparam int STALL_LIMIT = 4000;
  localparam int DRAIN_LIMIT = 2000;
  localparam int MACROS = 2 * SLOTS + 2;

  // Eleven March operations a word, one a cycle, and the command's crossing
  localparam int BIST_CYCLES = 11 * WORDS + 64;

  // Status word
  localparam int STATUS_UPDATE_BUSY = 0;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_PASS = 3;
  localparam int STATUS_FAIL_LSB = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [23:0] cell_data = '0;
  logic cell_user = 1'b0;
  logic cell_valid = 1'b0;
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

  cbe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_cell_tdata(cell_data),
    .s_axis_cell_tuser(cell_user),
    .s_axis_cell_tvalid(cell_valid),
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

  `include "pattern_macros.svh"
  `include "pattern_stimulus.svh"

  always #(CLK_PERIOD_NS / 2.0) clk = !clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;

  int cycle = 0;

  // Functional operations of each macro while the frames stream, for the log only
  bit streaming = 1'b0;
  int writes [MACROS];
  int reads [MACROS];

  always @(posedge clk) begin
    cycle++;
    if (streaming) begin
      for (int k = 0; k < MACROS; k++) begin
        if (macro_bist_enable[k] !== 1'b1 && macro_select[k] === 1'b1) begin
          writes[k] += macro_write[k] === 1'b1;
          reads[k] += macro_read[k] === 1'b1;
        end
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

  // A tester waits a fixed time for each step and goes on. Only the mask bytes decide.
  task automatic wait_ready(output int waited);
    waited = 0;
    while (cell_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Memory BIST through the ring, which leaves every list empty before the first frame
  task automatic run_bist(output logic [63:0] status, output int reads_done);
    bit done;

    ring_command({1'b1, 63'b0});
    #(BIST_CYCLES * CLK_PERIOD_NS);
    done = 1'b0;
    reads_done = 0;
    while (!done && reads_done < STATUS_READ_LIMIT) begin
      ring_status(status);
      reads_done++;
      done = status[STATUS_BIST_DONE] === 1'b1 && status[STATUS_BIST_BUSY] === 1'b0;
      if (!done) begin
        #(BIST_POLL_NS);
      end
    end
  endtask

  task automatic send_settings(output logic [63:0] status, output int reads_done);
    ring_command({1'b0, SETTINGS});
    reads_done = 0;
    do begin
      ring_status(status);
      reads_done++;
    end while (status[STATUS_UPDATE_BUSY] !== 1'b0 && reads_done < STATUS_READ_LIMIT);
  endtask

  // The pattern's beats, one offered each cycle and held until taken
  logic [24:0] beats [PATTERN_BEATS];
  int beats_taken = 0;
  int longest_stall = 0;

  task automatic stream();
    int stalled;

    @(negedge clk);
    stalled = 0;
    while (beats_taken < PATTERN_BEATS && stalled < STALL_LIMIT) begin
      cell_valid = 1'b1;
      cell_user = beats[beats_taken][24];
      cell_data = beats[beats_taken][23:0];
      @(posedge clk);
      if (cell_ready === 1'b1) begin
        beats_taken++;
        stalled = 0;
      end else begin
        stalled++;
        longest_stall = stalled > longest_stall ? stalled : longest_stall;
      end
      @(negedge clk);
    end
    cell_valid = 1'b0;
    cell_user = 1'b0;
  endtask

  // Mask beats as they come, with the encoder always ready
  logic [9:0] masks [$];

  always @(posedge clk) begin
    if (mask_valid === 1'b1) begin
      masks.push_back({mask_last, mask_user, mask_data});
    end else if (mask_valid !== 1'b0 && streaming) begin
      masks.push_back('x);
    end
  end

  logic [9:0] expected [PATTERN_BYTES];

  initial begin
    string directory;
    logic [63:0] bist_status;
    logic [63:0] settings_status;
    logic [9:0] seen;
    logic [9:0] model;
    int bist_reads;
    int settings_reads;
    int waited;
    int start_cycle;
    int differ;
    int unknown;
    int first_differ;

    directory = "build/coverage/pattern";
    void'($value$plusargs("pattern=%s", directory));
    $readmemh({directory, "/beats.hex"}, beats);
    $readmemh({directory, "/expected.hex"}, expected);
    bist_status = 'x;
    settings_status = 'x;
    bist_reads = 0;
    settings_reads = 0;
    start_cycle = 0;

    // Icarus 13 misjudges $isunknown of an array word picked by a variable index, so the words are copied
    seen = expected[PATTERN_BYTES - 1];
    model = beats[PATTERN_BEATS - 1][9:0];
    if ($isunknown(seen) || $isunknown(model)) begin
      $display("SIM-PATTERN FAIL: no complete pattern in %s", directory);
      $finish;
    end

    initialise_macros();
    plant_fault();

    // Cold reset from an unknown state
    repeat (START_CYCLES) @(negedge clk);
    #(CLK_PERIOD_NS / 3.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // The lists are undefined until BIST has run, and the settings apply from the first frame. With
    // +preload the macros already hold what a passing BIST leaves, and the bench sends no BIST command.
    wait_ready(waited);
    if (!$test$plusargs("preload")) begin
      run_bist(bist_status, bist_reads);
    end
    send_settings(settings_status, settings_reads);
    wait_ready(waited);

    // Frames, then the last bytes
    start_cycle = cycle;
    streaming = 1'b1;
    stream();
    waited = 0;
    while (masks.size() < PATTERN_BYTES && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    repeat (16) @(negedge clk);
    streaming = 1'b0;

    // Every mask byte with its tuser and tlast against the model
    differ = 0;
    unknown = 0;
    first_differ = -1;
    for (int i = 0; i < PATTERN_BYTES; i++) begin
      model = expected[i];
      seen = i < masks.size() ? masks[i] : 'x;
      if (seen !== model) begin
        differ++;
        unknown += $isunknown(seen);
        if (first_differ < 0) begin
          first_differ = i;
        end
        if (differ <= 8) begin
          $display("mask byte %0d (frame %0d byte %0d): tlast tuser tdata %b %b %h, model %b %b %h", i,
                   i / (CELLS / 8) + 1, i % (CELLS / 8), seen[9], seen[8], seen[7:0], model[9], model[8],
                   model[7:0]);
        end
      end
    end

    for (int k = 0; k < MACROS; k++) begin
      $display("%s: %0d functional writes and %0d reads in the frames", macro_names[k], writes[k], reads[k]);
    end
    $display("BIST status %h after %0d reads, settings status %h after %0d reads (not judged)", bist_status[15:0],
             bist_reads, settings_status[15:0], settings_reads);
    $display("%0d of %0d beats taken from cycle %0d to %0d, longest stall %0d cycles, %0d mask bytes came out",
             beats_taken, PATTERN_BEATS, start_cycle, cycle, longest_stall, masks.size());
    if (differ == 0 && masks.size() == PATTERN_BYTES) begin
      $display("SIM-PATTERN PASS: all %0d mask bytes of %0d frames equal the model's", PATTERN_BYTES, PATTERN_FRAMES);
    end else begin
      $display({"SIM-PATTERN FAIL: %0d of %0d mask bytes differ from the model's, %0d of them unknown, ",
                "first at byte %0d, %0d came out"}, differ, PATTERN_BYTES, unknown, first_differ, masks.size());
    end
    $finish;
  end

endmodule
