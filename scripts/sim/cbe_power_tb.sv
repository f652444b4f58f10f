`timescale 1ns/1ps

// Power cycle of both netlists in four states, with the learned lists kept in the macros on VDD_AON. After a
// cold reset and BIST the bench trains the lists over three frames and raises pd_req while a sweep frame
// streams. Once pd_ack rises every net driven inside the partition is held unknown, and the top must keep every
// output and macro input known with the macros disabled. After power returns the scaler resumes in mid-frame,
// and every mask byte of the run must equal the reference model's for the cut point that the bench saw.
module cbe_power_tb;
  import cbe_pkg::*;

  localparam real CLK_PERIOD_NS = 8.695;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RESET_NS = 4 * RING_PERIOD_NS;
  localparam int SYNC_STAGES = 2;
  localparam int START_CYCLES = 8;
  localparam int WAIT_LIMIT = 400;
  localparam int STATUS_WAIT_CYCLES = 4;
  localparam int STATUS_READ_LIMIT = 20;
  localparam int BIST_POLL_NS = 2000;

  // The drain of a sweep frame cut early sweeps up to 1,024 lists, and the scaler's beat waits through it and
  // the whole time off
  localparam int DRAIN_LIMIT = 2000;
  localparam int STALL_LIMIT = 8000;

  // Time off after the status read, and before pd_req falls once power is back
  localparam int OFF_CYCLES = 200;
  localparam int POWER_GOOD_CYCLES = 4;

  // Eleven March operations a word, one a cycle, and the command's crossing
  localparam int BIST_CYCLES = 11 * WORDS + 64;
  localparam int MACROS = 2 * SLOTS + 2;

  // Status word
  localparam int STATUS_UPDATE_BUSY = 0;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_PASS = 3;
  localparam int STATUS_FAIL_LSB = 4;
  localparam int STATUS_ISOLATED = STATUS_FAIL_LSB + MACROS;
  localparam int STATUS_PD_ACK = STATUS_ISOLATED + 1;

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
  logic pd_req = 1'b0;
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
    .pd_req(pd_req),
    .pd_ack(pd_ack),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  `include "macro_probes.svh"
  `include "macro_inputs.svh"
  `include "partition_nets.svh"
  `include "power_stimulus.svh"

  // The isolation as the clamps see it, and the partition's reset
  wire isolate_n = dut.\u_clamp_cell.g_bit[0].u_gate .B;
  wire partition_rst_n = dut.u_core.rst_n;

  always #(CLK_PERIOD_NS / 2.0) clk = !clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;

  // Power state as the bench drives it
  typedef enum int {
    START,
    ON,
    OFF,
    WAKING
  } phase_t;

  phase_t phase = START;
  int cycle = 0;
  int errors = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d (%s): %s", cycle, phase.name(), message);
    end
  endtask

  // Judged signals: six control outputs, the scan outputs, the mask data, the macro controls, the partition's
  // control outputs and macro enables, and every macro input while the partition is off
  localparam int SCAN_LSB = 6;
  localparam int DATA_LSB = SCAN_LSB + SCAN_CHAINS;
  localparam int MACRO_LSB = DATA_LSB + 8;
  localparam int CORE_LSB = MACRO_LSB + MACRO_PINS;
  localparam int CORE_ENABLE_LSB = CORE_LSB + 7;
  localparam int INPUT_LSB = CORE_ENABLE_LSB + 6 * SLOTS + 6;
  localparam int SIGNALS = INPUT_LSB + MACRO_INPUTS;

  string names [SIGNALS];
  int unknown_count [SIGNALS];
  int first_unknown [SIGNALS];
  int last_unknown [SIGNALS];
  string first_phase [SIGNALS];

  task automatic judge(input int index, input string name, input logic [63:0] value);
    names[index] = name;
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = cycle;
        first_phase[index] = phase.name();
      end
      unknown_count[index]++;
      last_unknown[index] = cycle;
    end
  endtask

  task automatic judge_enables(input int lsb, input string name, input logic [SLOTS-1:0] men,
                               input logic [SLOTS-1:0] wen, input logic [SLOTS-1:0] ren);
    for (int k = 0; k < SLOTS; k++) begin
      judge(lsb + 3 * k, $sformatf("u_core.%s_men[%0d]", name, k), men[k]);
      judge(lsb + 3 * k + 1, $sformatf("u_core.%s_wen[%0d]", name, k), wen[k]);
      judge(lsb + 3 * k + 2, $sformatf("u_core.%s_ren[%0d]", name, k), ren[k]);
    end
  endtask

  // Macro inputs judged while off, all of them unless +judge_pins names some pins, such as
  // +judge_pins=A_MEN,A_WEN,A_REN for a diagnostic run
  bit judged_input [MACRO_INPUTS];
  int judged_inputs = 0;
  string judged_pins = "all";

  function automatic bit listed(input string list, input string item);
    string padded;
    string wanted;

    padded = {",", list, ","};
    wanted = {",", item, ","};
    for (int k = 0; k + wanted.len() <= padded.len(); k++) begin
      if (padded.substr(k, k + wanted.len() - 1) == wanted) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    void'($value$plusargs("judge_pins=%s", judged_pins));
    for (int i = 0; i < MACRO_INPUTS; i++) begin
      judged_input[i] = judged_pins == "all" || listed(judged_pins, macro_input_pins[i]);
      judged_inputs += judged_input[i];
    end
  end

  // Every output and macro control is judged at each falling edge from the end of the cold reset, and the mask
  // data while its valid is high. The partition's outputs are judged except while it is off. While it is off
  // every output, the mask data and every macro input are judged, the clamped outputs must be 0, the macros'
  // functional enables low and pd_ack high.
  int off_cycles = 0;
  int off_violations = 0;

  always @(negedge clk) begin
    cycle++;
    if (phase != START) begin
      judge(0, "s_axis_cell_tready", cell_ready);
      judge(1, "m_axis_mask_tvalid", mask_valid);
      judge(2, "m_axis_mask_tuser", mask_user);
      judge(3, "m_axis_mask_tlast", mask_last);
      judge(4, "pd_ack", pd_ack);
      judge(5, "ring_sdo", ring_sdo);
      for (int c = 0; c < SCAN_CHAINS; c++) begin
        judge(SCAN_LSB + c, $sformatf("scan_out[%0d]", c), scan_out[c]);
      end
      for (int b = 0; b < 8; b++) begin
        judge(DATA_LSB + b, $sformatf("m_axis_mask_tdata[%0d]", b),
              mask_valid === 1'b1 || phase == OFF ? mask_data[b] : 1'b0);
      end
      for (int p = 0; p < MACRO_PINS; p++) begin
        judge(MACRO_LSB + p, macro_pin_names[p], macro_pins[p]);
      end
    end

    if (phase == ON || phase == WAKING) begin
      judge(CORE_LSB, "u_core.s_axis_cell_tready", dut.u_core.s_axis_cell_tready);
      judge(CORE_LSB + 1, "u_core.m_axis_mask_tvalid", dut.u_core.m_axis_mask_tvalid);
      judge(CORE_LSB + 2, "u_core.m_axis_mask_tuser", dut.u_core.m_axis_mask_tuser);
      judge(CORE_LSB + 3, "u_core.m_axis_mask_tlast", dut.u_core.m_axis_mask_tlast);
      judge(CORE_LSB + 4, "u_core.settings_load", dut.u_core.settings_load);
      judge(CORE_LSB + 5, "u_core.frame_start", dut.u_core.frame_start);
      judge(CORE_LSB + 6, "u_core.drained", dut.u_core.drained);
      judge_enables(CORE_ENABLE_LSB, "code_a", dut.u_core.code_a_men, dut.u_core.code_a_wen, dut.u_core.code_a_ren);
      judge_enables(CORE_ENABLE_LSB + 3 * SLOTS, "code_b", dut.u_core.code_b_men, dut.u_core.code_b_wen,
                    dut.u_core.code_b_ren);
      judge(CORE_ENABLE_LSB + 6 * SLOTS, "u_core.count_a_men", dut.u_core.count_a_men);
      judge(CORE_ENABLE_LSB + 6 * SLOTS + 1, "u_core.count_a_wen", dut.u_core.count_a_wen);
      judge(CORE_ENABLE_LSB + 6 * SLOTS + 2, "u_core.count_a_ren", dut.u_core.count_a_ren);
      judge(CORE_ENABLE_LSB + 6 * SLOTS + 3, "u_core.count_b_men", dut.u_core.count_b_men);
      judge(CORE_ENABLE_LSB + 6 * SLOTS + 4, "u_core.count_b_wen", dut.u_core.count_b_wen);
      judge(CORE_ENABLE_LSB + 6 * SLOTS + 5, "u_core.count_b_ren", dut.u_core.count_b_ren);
    end

    if (phase == OFF) begin
      off_cycles++;
      for (int i = 0; i < MACRO_INPUTS; i++) begin
        if (judged_input[i]) begin
          judge(INPUT_LSB + i, macro_input_names[i], macro_inputs[i]);
        end
      end
      if ({cell_ready, mask_valid, mask_user, mask_last, mask_data, scan_out[CORE_CHAINS-1:0]} !== '0
          || macro_enables !== '0 || pd_ack !== 1'b1) begin
        off_violations++;
        if (off_violations <= 4) begin
          $display("cycle %0d (OFF): clamped outputs %b, macro enables %b, pd_ack %b", cycle,
                   {cell_ready, mask_valid, mask_user, mask_last, mask_data, scan_out[CORE_CHAINS-1:0]},
                   macro_enables, pd_ack);
        end
      end
    end
  end

  // Mask beats as they come, with the encoder always ready
  logic [9:0] masks [$];

  always @(posedge clk) begin
    if (mask_valid === 1'b1) begin
      masks.push_back({mask_last, mask_user, mask_data});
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

  task automatic wait_ready(output int waited);
    waited = 0;
    while (cell_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (cell_ready !== 1'b1) begin
      error($sformatf("s_axis_cell_tready did not rise in %0d cycles", WAIT_LIMIT));
    end
  endtask

  task automatic wait_acknowledge(input logic level, input int limit, output int waited);
    waited = 0;
    while (pd_ack !== level && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (pd_ack !== level) begin
      error($sformatf("pd_ack did not go %b in %0d cycles", level, limit));
    end
  endtask

  // Memory BIST through the ring, which leaves every list empty before the first frame
  task automatic run_bist(output int reads);
    logic [63:0] status;
    bit done;

    ring_command({1'b1, 63'b0});
    #(BIST_CYCLES * CLK_PERIOD_NS);
    done = 1'b0;
    reads = 0;
    while (!done && reads < STATUS_READ_LIMIT) begin
      ring_status(status);
      reads++;
      done = status[STATUS_BIST_DONE] === 1'b1 && status[STATUS_BIST_BUSY] === 1'b0;
      if (!done) begin
        #(BIST_POLL_NS);
      end
    end
    if (!done) begin
      error($sformatf("BIST not done after %0d status reads, status %h", reads, status));
    end else if (status[STATUS_BIST_PASS] !== 1'b1 || status[STATUS_FAIL_LSB +: MACROS] !== '0) begin
      error($sformatf("BIST failed, status %h", status));
    end
  endtask

  // Settings for quick learning and a sweep every second frame, which hold once update_busy reads 0
  task automatic send_settings(output int reads);
    logic [63:0] status;

    ring_command({1'b0, SETTINGS});
    reads = 0;
    do begin
      ring_status(status);
      reads++;
    end while (status[STATUS_UPDATE_BUSY] !== 1'b0 && reads < STATUS_READ_LIMIT);
    if (status[STATUS_UPDATE_BUSY] !== 1'b0) begin
      error($sformatf("update_busy stays set, status %h", status));
    end
  endtask

  // The scaler's stream: one beat offered a cycle and held until it is taken. pd_req rises between edges while
  // the cut frame's beat REQUEST_CELL is offered, and the beats go on.
  logic [24:0] beats [STIMULUS_BEATS];
  int beats_taken = 0;
  bit requested = 1'b0;
  int request_cycle = 0;
  bit stream_done = 1'b0;

  task automatic stream();
    int stalled;

    @(negedge clk);
    stalled = 0;
    while (beats_taken < STIMULUS_BEATS && stalled < STALL_LIMIT) begin
      cell_valid = 1'b1;
      cell_user = beats[beats_taken][24];
      cell_data = beats[beats_taken][23:0];
      if (!requested && beats_taken == CUT_FIRST_BEAT + REQUEST_CELL) begin
        #(CLK_PERIOD_NS / 3.0);
        pd_req = 1'b1;
        requested = 1'b1;
        request_cycle = cycle;
      end
      @(posedge clk);
      if (cell_ready === 1'b1) begin
        beats_taken++;
        stalled = 0;
      end else begin
        stalled++;
      end
      @(negedge clk);
    end
    cell_valid = 1'b0;
    cell_user = 1'b0;
    if (beats_taken != STIMULUS_BEATS) begin
      error($sformatf("the input stalled for %0d cycles after %0d beats", STALL_LIMIT, beats_taken));
    end
    stream_done = 1'b1;
  endtask

  // Isolation and reset of the partition after power returns, by the cycle of their release
  int power_good_cycle = 0;
  int isolation_release_cycle = 0;
  int reset_release_cycle = 0;

  always @(negedge clk) begin
    if (phase == WAKING && isolation_release_cycle == 0 && isolate_n === 1'b1) begin
      isolation_release_cycle = cycle;
    end
    if (phase == WAKING && reset_release_cycle == 0 && partition_rst_n === 1'b1) begin
      reset_release_cycle = cycle;
    end
  end

  // Expected masks of the cut point seen, from the model
  string stimulus_directory = "build/sim/power_stimulus";
  localparam int EXPECTED_LIMIT = 4096;
  logic [9:0] expected [EXPECTED_LIMIT];

  task automatic read_expected(input int cut, output int count);
    string path;
    logic [9:0] last;

    count = expected_bytes(cut);
    if (count == 0) begin
      error($sformatf("cut after %0d cells, outside the model's cut points %0d to %0d", cut, FIRST_CUT, LAST_CUT));
      return;
    end
    path = $sformatf("%s/expected_%0d.hex", stimulus_directory, cut);
    $readmemh(path, expected);

    // Icarus 13 misjudges $isunknown of an array word picked by a variable index, so the word is copied first
    last = expected[count - 1];
    if ($isunknown(last)) begin
      error($sformatf("%s holds fewer than %0d mask bytes", path, count));
      count = 0;
    end
  endtask

  // Bytes before the power-down and after resume that differ from the model
  int mismatches_before = 0;
  int mismatches_after = 0;

  task automatic compare_masks(input int count, input int bytes_before);
    int frame;
    int byte_in_frame;
    logic [9:0] seen;
    logic [9:0] model;

    frame = 0;
    byte_in_frame = 0;
    for (int i = 0; i < count && i < masks.size(); i++) begin
      if (expected[i][8]) begin
        frame++;
        byte_in_frame = 0;
      end
      seen = masks[i];
      model = expected[i];
      if (seen !== model) begin
        if (i < bytes_before) begin
          mismatches_before++;
        end else begin
          mismatches_after++;
        end
        if (mismatches_before + mismatches_after <= 10) begin
          $display("mask byte %0d (frame %0d byte %0d): tlast tuser tdata %b %b %h, model %b %b %h", i, frame,
                   byte_in_frame, seen[9], seen[8], seen[7:0], model[9], model[8], model[7:0]);
        end
      end
      byte_in_frame++;
    end
    if (masks.size() != count) begin
      error($sformatf("%0d mask bytes came out, the model gives %0d", masks.size(), count));
    end
    if (mismatches_before + mismatches_after != 0) begin
      error($sformatf("%0d mask bytes before the power-down and %0d after resume differ from the model",
                      mismatches_before, mismatches_after));
    end
  endtask

  initial begin
    int bist_reads;
    int settings_reads;
    int down_cycles;
    int up_cycles;
    int cut;
    int bytes_before;
    int expected_count;
    int waited;
    logic [63:0] status;

    void'($value$plusargs("power_data=%s", stimulus_directory));
    $readmemh({stimulus_directory, "/beats.hex"}, beats);
    bist_reads = 0;
    settings_reads = 0;
    down_cycles = 0;
    up_cycles = 0;
    cut = -1;
    bytes_before = 0;
    expected_count = 0;

    // A step that times out ends the run, since every later step depends on it
    begin : steps
      if ($isunknown(beats[STIMULUS_BEATS - 1])) begin
        error($sformatf("no stimulus in %s/beats.hex", stimulus_directory));
        disable steps;
      end

      // Cold reset from an unknown state
      repeat (START_CYCLES) @(negedge clk);
      #(CLK_PERIOD_NS / 3.0);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      repeat (SYNC_STAGES + 1) @(negedge clk);
      phase = ON;
      #(RESET_NS - (SYNC_STAGES + 1) * CLK_PERIOD_NS);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;

      // The lists are undefined until BIST has run, and the settings apply from the first frame
      wait_ready(waited);
      if (waited == WAIT_LIMIT) disable steps;
      run_bist(bist_reads);
      send_settings(settings_reads);
      wait_ready(waited);
      if (waited == WAIT_LIMIT) disable steps;

      // Training frames, and pd_req in the middle of the next frame
      fork
        stream();
      join_none
      wait (requested || stream_done);
      wait_acknowledge(1'b1, DRAIN_LIMIT, down_cycles);
      if (down_cycles == DRAIN_LIMIT) disable steps;

      // Power off between edges: every net driven inside the partition unknown
      cut = beats_taken - CUT_FIRST_BEAT;
      bytes_before = masks.size();
      #(CLK_PERIOD_NS / 4.0);
      force_partition_nets();
      phase = OFF;
      ring_status(status);
      if (status[STATUS_ISOLATED] !== 1'b1 || status[STATUS_PD_ACK] !== 1'b1) begin
        error($sformatf("status %h while off, expected isolated and pd_ack", status));
      end
      repeat (OFF_CYCLES) @(negedge clk);

      // Power back between edges, with the partition isolated and in reset, then pd_req low
      #(CLK_PERIOD_NS / 4.0);
      release_partition_nets();
      phase = WAKING;
      @(negedge clk);
      power_good_cycle = cycle;
      if (partition_rst_n !== 1'b0 || isolate_n !== 1'b0) begin
        error($sformatf("partition reset %b and isolate_n %b when power returns", partition_rst_n, isolate_n));
      end
      repeat (POWER_GOOD_CYCLES) @(negedge clk);
      #(CLK_PERIOD_NS / 3.0);
      pd_req = 1'b0;
      up_cycles = cycle;
      wait_acknowledge(1'b0, WAIT_LIMIT, waited);
      if (waited == WAIT_LIMIT) disable steps;
      wait_ready(waited);
      if (waited == WAIT_LIMIT) disable steps;
      up_cycles = cycle - up_cycles;
      phase = ON;
      if (isolation_release_cycle == 0 || reset_release_cycle == 0
          || isolation_release_cycle >= reset_release_cycle) begin
        error($sformatf("isolation released at cycle %0d and the partition reset at %0d", isolation_release_cycle,
                        reset_release_cycle));
      end

      // The scaler goes on with the cut frame, and the resumed frames follow
      wait (stream_done);
      read_expected(cut, expected_count);
      waited = 0;
      while (masks.size() < expected_count && waited < DRAIN_LIMIT) begin
        @(negedge clk);
        waited++;
      end
      repeat (16) @(negedge clk);
      if (expected_count != 0) begin
        compare_masks(expected_count, bytes_before);
      end
    end

    // Verdict
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown_count[i] != 0) begin
        errors++;
        $display("%s unknown in %0d cycles, first at cycle %0d (%s), last at %0d", names[i], unknown_count[i],
                 first_unknown[i], first_phase[i], last_unknown[i]);
      end
    end
    errors += off_violations != 0;
    $display("BIST before training took %0d status reads, settings %h took %0d", bist_reads, SETTINGS,
             settings_reads);
    $display("pd_req rose at cell %0d of frame %0d, cycle %0d, and pd_ack %0d cycles later, cut after %0d cells",
             REQUEST_CELL, CUT_FRAME, request_cycle, down_cycles, cut);
    $display("off for %0d cycles with %0d partition nets unknown, %0d of %0d macro inputs judged (%s), %0d cycles with a clamp, enable or pd_ack wrong",
             off_cycles, PARTITION_NETS, judged_inputs, MACRO_INPUTS, judged_pins, off_violations);
    $display("power good at cycle %0d, pd_req fell %0d cycles later, isolation released at cycle %0d, partition reset at %0d, tready %0d cycles after pd_req fell",
             power_good_cycle, POWER_GOOD_CYCLES, isolation_release_cycle, reset_release_cycle, up_cycles);
    $display("%0d of %0d beats taken, %0d mask bytes before the power-down and %0d after resume against the model's %0d and %0d, %0d and %0d differ",
             beats_taken, STIMULUS_BEATS, bytes_before, masks.size() - bytes_before, expected_count - RESUMED_BYTES,
             RESUMED_BYTES, mismatches_before, mismatches_after);
    if (errors == 0) begin
      $display("SIM-POWER PASS: the lists survived the power cycle, and every output and macro input stayed known while off");
    end else begin
      $display("SIM-POWER FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
