// Switched-domain partition. A control column (input, issue, decision, sweep and output units with the count
// macro pins) sits beside one slice per codeword slot, and every transfer between the column and the slices
// is registered at both ends. Macro read data arrives from the top's capture registers one cycle after the
// read, and the top clamps every output of this partition while it is isolated.

module cbe_core
  import cbe_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Scan, stitched in the flow
  input  logic                            test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                            scan_en,
  input  logic [CORE_CHAINS-1:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CORE_CHAINS-1:0]          scan_out,

  // Cell stream
  input  logic [23:0]                     s_axis_cell_tdata,
  input  logic                            s_axis_cell_tuser,
  input  logic                            s_axis_cell_tvalid,
  output logic                            s_axis_cell_tready,

  // Mask stream
  output logic [7:0]                      m_axis_mask_tdata,
  output logic                            m_axis_mask_tuser,
  output logic                            m_axis_mask_tlast,
  output logic                            m_axis_mask_tvalid,
  input  logic                            m_axis_mask_tready,

  // Codeword macros, group A
  output logic [SLOTS-1:0]                code_a_men,
  output logic [SLOTS-1:0]                code_a_wen,
  output logic [SLOTS-1:0]                code_a_ren,
  output logic [SLOTS*WORD_BITS-1:0]      code_a_addr,
  output logic [SLOTS*CODEWORD_BITS-1:0]  code_a_din,
  input  logic [SLOTS*CODEWORD_BITS-1:0]  code_a_dout,

  // Codeword macros, group B
  output logic [SLOTS-1:0]                code_b_men,
  output logic [SLOTS-1:0]                code_b_wen,
  output logic [SLOTS-1:0]                code_b_ren,
  output logic [SLOTS*WORD_BITS-1:0]      code_b_addr,
  output logic [SLOTS*CODEWORD_BITS-1:0]  code_b_din,
  input  logic [SLOTS*CODEWORD_BITS-1:0]  code_b_dout,

  // Count macros
  output logic                            count_a_men,
  output logic                            count_a_wen,
  output logic                            count_a_ren,
  output logic [WORD_BITS-1:0]            count_a_addr,
  output logic [LENGTH_BITS-1:0]          count_a_din,
  input  logic [LENGTH_BITS-1:0]          count_a_dout,
  output logic                            count_b_men,
  output logic                            count_b_wen,
  output logic                            count_b_ren,
  output logic [WORD_BITS-1:0]            count_b_addr,
  output logic [LENGTH_BITS-1:0]          count_b_din,
  input  logic [LENGTH_BITS-1:0]          count_b_dout,

  // Settings and power control
  input  logic [CORE_SETTINGS_BITS-1:0]   settings,
  input  logic                            sweep_next,
  input  logic                            close,
  output logic                            settings_load,
  output logic                            frame_start,
  output logic                            drained,
  input  logic                            settings_pending
);

  logic                                take;
  logic                                head_valid;
  logic                                head_first;
  logic                                head_held;
  logic                                head_covered;
  logic [CELL_BITS-1:0]                head_index;
  logic                                input_empty;
  logic                                input_closed;
  logic                                byte_sent;
  logic                                output_empty;
  logic [1:0]                          slot_phase;
  logic                                frame_share;
  logic                                next_share;
  logic                                start_clear;

  logic                                issue_valid;
  logic                                issue_group;
  logic [WORD_BITS-1:0]                issue_word;
  logic                                issue_sweep;
  logic [7:0]                          cell_red;
  logic [7:0]                          cell_green;
  logic [7:0]                          cell_blue;
  logic [BRIGHT_BITS-1:0]              cell_brightness;
  logic [NORM_BITS-1:0]                cell_norm;

  logic                                capture_group;
  logic                                decide_valid;
  logic                                decide_sweep;
  logic                                decide_first;
  logic                                decide_last;
  logic                                decide_flush;
  logic                                write_valid;
  logic                                write_group;
  logic [WORD_BITS-1:0]                write_word;

  logic [SLOTS-1:0]                    slice_match;
  logic [SLOTS-1:0]                    slice_stale;
  logic [SLOTS-1:0]                    slice_promote;
  logic [SLOTS-1:0][2:0]               decision_op;
  logic [SLOTS-1:0][SLOT_BITS-1:0]     decision_source;
  logic [LENGTH_BITS-1:0]              new_length;
  logic [LENGTH_BITS-1:0]              write_length;
  logic                                foreground;
  logic [SLOTS*CODEWORD_BITS-1:0]      crossbar;

  logic [1:0]                          count_read;
  logic [1:0]                          count_write;
  logic [1:0]                          count_men;
  logic [1:0]                          count_wen;
  logic [1:0]                          count_ren;
  logic [1:0][WORD_BITS-1:0]           count_addr;
  logic [LENGTH_BITS-1:0]              count_din;

  assign scan_out = '0;

  cbe_input u_input (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_cell_tdata  (s_axis_cell_tdata),
    .s_axis_cell_tuser  (s_axis_cell_tuser),
    .s_axis_cell_tvalid (s_axis_cell_tvalid),
    .s_axis_cell_tready (s_axis_cell_tready),
    .close              (close),
    .byte_sent          (byte_sent),
    .slot_phase         (slot_phase),
    .frame_share        (frame_share),
    .next_share         (next_share),
    .start_clear        (start_clear),
    .take               (take),
    .head_valid         (head_valid),
    .head_first         (head_first),
    .head_held          (head_held),
    .head_covered       (head_covered),
    .head_index         (head_index),
    .empty              (input_empty),
    .closed             (input_closed),
    .cell_red           (cell_red),
    .cell_green         (cell_green),
    .cell_blue          (cell_blue),
    .cell_brightness    (cell_brightness),
    .cell_norm          (cell_norm)
  );

  cbe_issue u_issue (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head_first       (head_first),
    .head_held        (head_held),
    .head_covered     (head_covered),
    .head_index       (head_index),
    .input_empty      (input_empty),
    .input_closed     (input_closed),
    .take             (take),
    .slot_phase       (slot_phase),
    .frame_share      (frame_share),
    .next_share       (next_share),
    .start_clear      (start_clear),
    .settings_pending (settings_pending),
    .sweep_next       (sweep_next),
    .settings_load    (settings_load),
    .frame_start      (frame_start),
    .output_empty     (output_empty),
    .drained          (drained),
    .issue_valid      (issue_valid),
    .issue_group      (issue_group),
    .issue_word       (issue_word),
    .issue_sweep      (issue_sweep),
    .capture_group    (capture_group),
    .decide_valid     (decide_valid),
    .decide_sweep     (decide_sweep),
    .decide_first     (decide_first),
    .decide_last      (decide_last),
    .decide_flush     (decide_flush),
    .write_valid      (write_valid),
    .write_group      (write_group),
    .write_word       (write_word)
  );

  cbe_decide u_decide (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_match     (slice_match),
    .slice_stale     (slice_stale),
    .slice_promote   (slice_promote),
    .count_a_dout    (count_a_dout),
    .count_b_dout    (count_b_dout),
    .capture_group   (capture_group),
    .decide_sweep    (decide_sweep),
    .decision_op     (decision_op),
    .decision_source (decision_source),
    .new_length      (new_length),
    .foreground      (foreground)
  );

  cbe_output u_output (
    .clk                (clk),
    .rst_n              (rst_n),
    .bit_valid          (decide_valid && !decide_sweep),
    .bit_value          (foreground),
    .bit_first          (decide_first),
    .bit_last           (decide_last),
    .flush              (decide_flush),
    .m_axis_mask_tdata  (m_axis_mask_tdata),
    .m_axis_mask_tuser  (m_axis_mask_tuser),
    .m_axis_mask_tlast  (m_axis_mask_tlast),
    .m_axis_mask_tvalid (m_axis_mask_tvalid),
    .m_axis_mask_tready (m_axis_mask_tready),
    .byte_sent          (byte_sent),
    .empty              (output_empty)
  );

  // Slot slices
  genvar k;
  for (k = 0; k < SLOTS; k++) begin : g_slice
    localparam int STALE_LSB = k < MAIN_SLOTS ? MAIN_STALE_LSB : CACHE_STALE_LSB;

    logic [15:0]           color_limit;
    logic [3:0]            bright_low;
    logic [5:0]            bright_high;
    logic [5:0]            bright_cap;
    logic [2:0]            learn_shift;
    logic [RUN_BITS-1:0]   stale_limit;
    logic [COUNT_BITS-1:0] promote_count;

    // Settings bank of the slice
    // The copy enters at the east edge, up to 3.7 mm from a slice, so each slice registers its own copy and
    // the wire gets a cycle of its own. The banks are kept apart because synthesis would merge identical
    // registers, and the extra cycle is covered by the settings load margin in the issue unit.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        color_limit <= SETTINGS_DEFAULT[COLOR_LIMIT_LSB +: 16];
        bright_low <= SETTINGS_DEFAULT[BRIGHT_LOW_LSB +: 4];
        bright_high <= SETTINGS_DEFAULT[BRIGHT_HIGH_LSB +: 6];
        bright_cap <= SETTINGS_DEFAULT[BRIGHT_CAP_LSB +: 6];
        learn_shift <= SETTINGS_DEFAULT[LEARN_SHIFT_LSB +: 3];
        stale_limit <= SETTINGS_DEFAULT[STALE_LSB +: RUN_BITS];
        promote_count <= SETTINGS_DEFAULT[PROMOTE_COUNT_LSB +: COUNT_BITS];
      end else begin
        color_limit <= settings[COLOR_LIMIT_LSB +: 16];
        bright_low <= settings[BRIGHT_LOW_LSB +: 4];
        bright_high <= settings[BRIGHT_HIGH_LSB +: 6];
        bright_cap <= settings[BRIGHT_CAP_LSB +: 6];
        learn_shift <= settings[LEARN_SHIFT_LSB +: 3];
        stale_limit <= settings[STALE_LSB +: RUN_BITS];
        promote_count <= settings[PROMOTE_COUNT_LSB +: COUNT_BITS];
      end
    end

    cbe_slice #(
      .SLOT (k)
    ) u_slice (
      .clk             (clk),
      .rst_n           (rst_n),
      .issue_valid     (issue_valid),
      .issue_group     (issue_group),
      .issue_word      (issue_word),
      .issue_sweep     (issue_sweep),
      .cell_red        (cell_red),
      .cell_green      (cell_green),
      .cell_blue       (cell_blue),
      .cell_brightness (cell_brightness),
      .cell_norm       (cell_norm),
      .color_limit     (color_limit),
      .bright_low      (bright_low),
      .bright_high     (bright_high),
      .bright_cap      (bright_cap),
      .learn_shift     (learn_shift),
      .stale_limit     (stale_limit),
      .promote_count   (promote_count),
      .code_a_men      (code_a_men[k]),
      .code_a_wen      (code_a_wen[k]),
      .code_a_ren      (code_a_ren[k]),
      .code_a_addr     (code_a_addr[k*WORD_BITS +: WORD_BITS]),
      .code_a_din      (code_a_din[k*CODEWORD_BITS +: CODEWORD_BITS]),
      .code_a_dout     (code_a_dout[k*CODEWORD_BITS +: CODEWORD_BITS]),
      .code_b_men      (code_b_men[k]),
      .code_b_wen      (code_b_wen[k]),
      .code_b_ren      (code_b_ren[k]),
      .code_b_addr     (code_b_addr[k*WORD_BITS +: WORD_BITS]),
      .code_b_din      (code_b_din[k*CODEWORD_BITS +: CODEWORD_BITS]),
      .code_b_dout     (code_b_dout[k*CODEWORD_BITS +: CODEWORD_BITS]),
      .match           (slice_match[k]),
      .stale           (slice_stale[k]),
      .promote         (slice_promote[k]),
      .decision_op     (decision_op[k]),
      .decision_source (decision_source[k]),
      .cross_in        (crossbar),
      .cross_out       (crossbar[k*CODEWORD_BITS +: CODEWORD_BITS]),
      .test_mode       (test_mode)
    );
  end

  // New lengths at t+7, meaningful only under the write valid bit, so they go without reset
  always_ff @(posedge clk) begin
    write_length <= new_length;
  end

  // Count macro pins, loaded at t-1 for the read and at t+8 for the write-back. The two never meet in one
  // group because the read-to-write distance is odd.
  assign count_read = {issue_valid && issue_group, issue_valid && !issue_group};
  assign count_write = {write_valid && write_group, write_valid && !write_group};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_men <= '0;
      count_ren <= '0;
      count_wen <= '0;
    end else begin
      count_men <= count_read | count_write;
      count_ren <= count_read;
      count_wen <= count_write;
    end
  end

  // Count address and data, used only while the enable is set, so they go without reset. Only one group
  // writes in any cycle, so both macros share the data register.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      count_addr[g] <= count_read[g] ? issue_word : write_word;
    end
    count_din <= write_length;
  end

  assign count_a_men = count_men[0];
  assign count_a_wen = count_wen[0];
  assign count_a_ren = count_ren[0];
  assign count_a_addr = count_addr[0];
  assign count_a_din = count_din;
  assign count_b_men = count_men[1];
  assign count_b_wen = count_wen[1];
  assign count_b_ren = count_ren[1];
  assign count_b_addr = count_addr[1];
  assign count_b_din = count_din;

endmodule
