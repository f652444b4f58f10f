// Always-on top of the engine. It holds the SRAM banks with their read capture registers, the clamps
// on every partition output that reaches a macro or a pin, the configuration ring and its crossing
// to clk, the power controller and the memory BIST. The banks keep the model while VDD_SW is off, and
// the switched partition u_core reaches them only through the clamps and the capture registers.

module cbe_top
  import cbe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [23:0]            s_axis_cell_tdata,
  input  logic                   s_axis_cell_tuser,
  input  logic                   s_axis_cell_tvalid,
  output logic                   s_axis_cell_tready,
  output logic [7:0]             m_axis_mask_tdata,
  output logic                   m_axis_mask_tuser,
  output logic                   m_axis_mask_tlast,
  output logic                   m_axis_mask_tvalid,
  input  logic                   m_axis_mask_tready,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_sdi,
  input  logic                   ring_shift,
  input  logic                   ring_capture,
  input  logic                   ring_update,
  output logic                   ring_sdo,
  input  logic                   pd_req,
  output logic                   pd_ack,
  input  logic                   test_mode,
  input  logic                   scan_en,
  // The top's own chains start at scan_in[CORE_CHAINS] and are stitched in the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int MACROS = 2 * SLOTS + 2;
  localparam int CODE_BUS_BITS = SLOTS * CODEWORD_BITS;
  localparam int ADDRESS_BUS_BITS = SLOTS * WORD_BITS;

  // Status word positions, with one fail bit a macro in the order A0 up, B0 up, count A, count B
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_PASS = 3;
  localparam int STATUS_FAIL_LSB = 4;
  localparam int STATUS_ISOLATED = STATUS_FAIL_LSB + MACROS;
  localparam int STATUS_PD_ACK = STATUS_ISOLATED + 1;
  localparam int STATUS_FRAME_LSB = STATUS_PD_ACK + 1;

  logic rst_n_synchronised;
  logic reset_n;
  logic ring_reset_n;

  // Partition outputs before the clamps
  logic [SLOTS-1:0] core_code_a_men;
  logic [SLOTS-1:0] core_code_a_wen;
  logic [SLOTS-1:0] core_code_a_ren;
  logic [SLOTS-1:0] core_code_b_men;
  logic [SLOTS-1:0] core_code_b_wen;
  logic [SLOTS-1:0] core_code_b_ren;
  logic core_count_a_men;
  logic core_count_a_wen;
  logic core_count_a_ren;
  logic core_count_b_men;
  logic core_count_b_wen;
  logic core_count_b_ren;
  logic [ADDRESS_BUS_BITS-1:0] core_code_a_addr;
  logic [ADDRESS_BUS_BITS-1:0] core_code_b_addr;
  logic [CODE_BUS_BITS-1:0] core_code_a_din;
  logic [CODE_BUS_BITS-1:0] core_code_b_din;
  logic [WORD_BITS-1:0] core_count_a_addr;
  logic [WORD_BITS-1:0] core_count_b_addr;
  logic [LENGTH_BITS-1:0] core_count_a_din;
  logic [LENGTH_BITS-1:0] core_count_b_din;
  logic core_cell_tready;
  logic [7:0] core_mask_tdata;
  logic core_mask_tuser;
  logic core_mask_tlast;
  logic core_mask_tvalid;
  logic [CORE_CHAINS-1:0] core_scan_out;
  logic core_settings_load;
  logic core_frame_start;
  logic core_drained;

  // Clamped partition outputs
  logic [SLOTS-1:0] code_a_men;
  logic [SLOTS-1:0] code_a_wen;
  logic [SLOTS-1:0] code_a_ren;
  logic [SLOTS-1:0] code_b_men;
  logic [SLOTS-1:0] code_b_wen;
  logic [SLOTS-1:0] code_b_ren;
  logic count_a_men;
  logic count_a_wen;
  logic count_a_ren;
  logic count_b_men;
  logic count_b_wen;
  logic count_b_ren;
  logic [ADDRESS_BUS_BITS-1:0] code_a_addr;
  logic [ADDRESS_BUS_BITS-1:0] code_b_addr;
  logic [CODE_BUS_BITS-1:0] code_a_din;
  logic [CODE_BUS_BITS-1:0] code_b_din;
  logic [WORD_BITS-1:0] count_a_addr;
  logic [WORD_BITS-1:0] count_b_addr;
  logic [LENGTH_BITS-1:0] count_a_din;
  logic [LENGTH_BITS-1:0] count_b_din;
  logic settings_load;
  logic frame_start;
  logic drained;

  // Macro outputs and capture registers
  logic [CODE_BUS_BITS-1:0] code_a_dout;
  logic [CODE_BUS_BITS-1:0] code_b_dout;
  logic [COUNT_WORD_BITS-1:0] count_a_dout;
  logic [COUNT_WORD_BITS-1:0] count_b_dout;
  logic [CODE_BUS_BITS-1:0] code_a_captured;
  logic [CODE_BUS_BITS-1:0] code_b_captured;
  logic [COUNT_WORD_BITS-1:0] count_a_captured;
  logic [COUNT_WORD_BITS-1:0] count_b_captured;

  // BIST port, shared by every macro
  logic bist_enable;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [WORD_BITS-1:0] bist_addr;
  logic bist_data;
  logic bist_read;

  // Control between the units
  logic isolate_n;
  logic isolated;
  logic partition_rst_n;
  logic close;
  logic sweep_next;
  logic [7:0] frame_count;
  logic settings_pending;
  logic [SETTINGS_BITS-1:0] settings;
  logic settings_update;
  logic [SETTINGS_BITS-1:0] ring_settings;
  logic status_capture;
  logic status_load;
  logic [63:0] status_word;
  logic [63:1] status;
  logic bist_start;
  logic bist_busy;
  logic mbist_start;
  logic mbist_finished;
  logic bist_done;
  logic bist_pass;
  logic [MACROS-1:0] bist_fail;

  // Core clock reset, both edges synchronised
  cbe_sync u_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_synchronised)
  );

  // Scan takes the reset straight from the pin
  assign reset_n = test_mode ? rst_n : rst_n_synchronised;

  // Ring clock reset
  cbe_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .reset_n(ring_reset_n)
  );

  // Switched partition
  cbe_core u_core (
    .clk(clk),
    .rst_n(partition_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[CORE_CHAINS-1:0]),
    .scan_out(core_scan_out),
    .s_axis_cell_tdata(s_axis_cell_tdata),
    .s_axis_cell_tuser(s_axis_cell_tuser),
    .s_axis_cell_tvalid(s_axis_cell_tvalid),
    .s_axis_cell_tready(core_cell_tready),
    .m_axis_mask_tdata(core_mask_tdata),
    .m_axis_mask_tuser(core_mask_tuser),
    .m_axis_mask_tlast(core_mask_tlast),
    .m_axis_mask_tvalid(core_mask_tvalid),
    .m_axis_mask_tready(m_axis_mask_tready),
    .code_a_men(core_code_a_men),
    .code_a_wen(core_code_a_wen),
    .code_a_ren(core_code_a_ren),
    .code_a_addr(core_code_a_addr),
    .code_a_din(core_code_a_din),
    .code_a_dout(code_a_captured),
    .code_b_men(core_code_b_men),
    .code_b_wen(core_code_b_wen),
    .code_b_ren(core_code_b_ren),
    .code_b_addr(core_code_b_addr),
    .code_b_din(core_code_b_din),
    .code_b_dout(code_b_captured),
    .count_a_men(core_count_a_men),
    .count_a_wen(core_count_a_wen),
    .count_a_ren(core_count_a_ren),
    .count_a_addr(core_count_a_addr),
    .count_a_din(core_count_a_din),
    .count_a_dout(count_a_captured[LENGTH_BITS-1:0]),
    .count_b_men(core_count_b_men),
    .count_b_wen(core_count_b_wen),
    .count_b_ren(core_count_b_ren),
    .count_b_addr(core_count_b_addr),
    .count_b_din(core_count_b_din),
    .count_b_dout(count_b_captured[LENGTH_BITS-1:0]),
    .settings(settings[CORE_SETTINGS_BITS-1:0]),
    .sweep_next(sweep_next),
    .close(close),
    .settings_load(core_settings_load),
    .frame_start(core_frame_start),
    .drained(core_drained),
    .settings_pending(settings_pending)
  );

  // Isolation clamps
  cbe_clamp #(
    .WIDTH(3 * SLOTS)
  ) u_clamp_code_a (
    .data({core_code_a_ren, core_code_a_wen, core_code_a_men}),
    .isolate_n(isolate_n),
    .out({code_a_ren, code_a_wen, code_a_men})
  );

  cbe_clamp #(
    .WIDTH(3 * SLOTS)
  ) u_clamp_code_b (
    .data({core_code_b_ren, core_code_b_wen, core_code_b_men}),
    .isolate_n(isolate_n),
    .out({code_b_ren, code_b_wen, code_b_men})
  );

  cbe_clamp #(
    .WIDTH(6)
  ) u_clamp_count (
    .data({core_count_b_ren, core_count_b_wen, core_count_b_men,
           core_count_a_ren, core_count_a_wen, core_count_a_men}),
    .isolate_n(isolate_n),
    .out({count_b_ren, count_b_wen, count_b_men, count_a_ren, count_a_wen, count_a_men})
  );

  // Macro address and write data
  // The macros are on VDD_AON, so these inputs must not float while VDD_SW is off. Address and data at
  // 0 are safe because the clamped enables are 0 at the same time.
  cbe_clamp #(
    .WIDTH(ADDRESS_BUS_BITS)
  ) u_clamp_code_a_addr (
    .data(core_code_a_addr),
    .isolate_n(isolate_n),
    .out(code_a_addr)
  );

  cbe_clamp #(
    .WIDTH(CODE_BUS_BITS)
  ) u_clamp_code_a_din (
    .data(core_code_a_din),
    .isolate_n(isolate_n),
    .out(code_a_din)
  );

  cbe_clamp #(
    .WIDTH(ADDRESS_BUS_BITS)
  ) u_clamp_code_b_addr (
    .data(core_code_b_addr),
    .isolate_n(isolate_n),
    .out(code_b_addr)
  );

  cbe_clamp #(
    .WIDTH(CODE_BUS_BITS)
  ) u_clamp_code_b_din (
    .data(core_code_b_din),
    .isolate_n(isolate_n),
    .out(code_b_din)
  );

  cbe_clamp #(
    .WIDTH(WORD_BITS)
  ) u_clamp_count_a_addr (
    .data(core_count_a_addr),
    .isolate_n(isolate_n),
    .out(count_a_addr)
  );

  cbe_clamp #(
    .WIDTH(LENGTH_BITS)
  ) u_clamp_count_a_din (
    .data(core_count_a_din),
    .isolate_n(isolate_n),
    .out(count_a_din)
  );

  cbe_clamp #(
    .WIDTH(WORD_BITS)
  ) u_clamp_count_b_addr (
    .data(core_count_b_addr),
    .isolate_n(isolate_n),
    .out(count_b_addr)
  );

  cbe_clamp #(
    .WIDTH(LENGTH_BITS)
  ) u_clamp_count_b_din (
    .data(core_count_b_din),
    .isolate_n(isolate_n),
    .out(count_b_din)
  );

  cbe_clamp #(
    .WIDTH(1)
  ) u_clamp_cell (
    .data(core_cell_tready),
    .isolate_n(isolate_n),
    .out(s_axis_cell_tready)
  );

  cbe_clamp #(
    .WIDTH(11)
  ) u_clamp_mask (
    .data({core_mask_tdata, core_mask_tuser, core_mask_tlast, core_mask_tvalid}),
    .isolate_n(isolate_n),
    .out({m_axis_mask_tdata, m_axis_mask_tuser, m_axis_mask_tlast, m_axis_mask_tvalid})
  );

  cbe_clamp #(
    .WIDTH(3)
  ) u_clamp_control (
    .data({core_drained, core_frame_start, core_settings_load}),
    .isolate_n(isolate_n),
    .out({drained, frame_start, settings_load})
  );

  // Partition scan outputs
  // Its chains end on datapath registers without reset, so they are known only once a test has shifted
  // them. Outside test mode they are held at 0 like any clamped output.
  logic scan_visible;
  assign scan_visible = isolate_n & test_mode;

  cbe_clamp #(
    .WIDTH(CORE_CHAINS)
  ) u_clamp_scan (
    .data(core_scan_out),
    .isolate_n(scan_visible),
    .out(scan_out[CORE_CHAINS-1:0])
  );

  // The top's chains are stitched in the flow
  assign scan_out[SCAN_CHAINS-1:CORE_CHAINS] = '0;

  // Codeword banks
  cbe_sram_codeword u_code_a [SLOTS-1:0] (
    .clk(clk),
    .men(code_a_men),
    .wen(code_a_wen),
    .ren(code_a_ren),
    .addr(code_a_addr),
    .din(code_a_din),
    .dout(code_a_dout),
    .bist_enable(bist_enable),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({CODEWORD_BITS{bist_data}})
  );

  cbe_sram_codeword u_code_b [SLOTS-1:0] (
    .clk(clk),
    .men(code_b_men),
    .wen(code_b_wen),
    .ren(code_b_ren),
    .addr(code_b_addr),
    .din(code_b_din),
    .dout(code_b_dout),
    .bist_enable(bist_enable),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({CODEWORD_BITS{bist_data}})
  );

  // List-length banks, with the bits above the lengths written 0
  cbe_sram_count u_count_a (
    .clk(clk),
    .men(count_a_men),
    .wen(count_a_wen),
    .ren(count_a_ren),
    .addr(count_a_addr),
    .din({{(COUNT_WORD_BITS-LENGTH_BITS){1'b0}}, count_a_din}),
    .dout(count_a_dout),
    .bist_enable(bist_enable),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({COUNT_WORD_BITS{bist_data}})
  );

  cbe_sram_count u_count_b (
    .clk(clk),
    .men(count_b_men),
    .wen(count_b_wen),
    .ren(count_b_ren),
    .addr(count_b_addr),
    .din({{(COUNT_WORD_BITS-LENGTH_BITS){1'b0}}, count_b_din}),
    .dout(count_b_dout),
    .bist_enable(bist_enable),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({COUNT_WORD_BITS{bist_data}})
  );

  // Read capture registers
  assign bist_read = bist_men && bist_ren;

  cbe_capture #(
    .WIDTH(CODEWORD_BITS)
  ) u_capture_code_a [SLOTS-1:0] (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .read(code_a_men & code_a_ren),
    .bist_read(bist_read),
    .data_in(code_a_dout),
    .data_out(code_a_captured)
  );

  cbe_capture #(
    .WIDTH(CODEWORD_BITS)
  ) u_capture_code_b [SLOTS-1:0] (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .read(code_b_men & code_b_ren),
    .bist_read(bist_read),
    .data_in(code_b_dout),
    .data_out(code_b_captured)
  );

  cbe_capture #(
    .WIDTH(COUNT_WORD_BITS)
  ) u_capture_count_a (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .read(count_a_men && count_a_ren),
    .bist_read(bist_read),
    .data_in(count_a_dout),
    .data_out(count_a_captured)
  );

  cbe_capture #(
    .WIDTH(COUNT_WORD_BITS)
  ) u_capture_count_b (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .read(count_b_men && count_b_ren),
    .bist_read(bist_read),
    .data_in(count_b_dout),
    .data_out(count_b_captured)
  );

  // Configuration ring
  cbe_ring u_ring (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .ring_sdi(ring_sdi),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_sdo(ring_sdo),
    .settings_update(settings_update),
    .settings(ring_settings),
    .status_capture(status_capture),
    .status_load(status_load),
    .status_word(status_word),
    .clk(clk),
    .rst_n(reset_n),
    .bist_start(bist_start)
  );

  // Settings and status crossing
  cbe_settings u_settings (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .update(settings_update),
    .update_settings(ring_settings),
    .status_capture(status_capture),
    .status_load(status_load),
    .status_word(status_word),
    .clk(clk),
    .rst_n(reset_n),
    .status(status),
    .settings_load(settings_load),
    .settings_pending(settings_pending),
    .settings(settings)
  );

  // Status word
  always_comb begin
    status = '0;
    status[STATUS_BIST_BUSY] = bist_busy;
    status[STATUS_BIST_DONE] = bist_done;
    status[STATUS_BIST_PASS] = bist_pass;
    status[STATUS_FAIL_LSB +: MACROS] = bist_fail;
    status[STATUS_ISOLATED] = isolated;
    status[STATUS_PD_ACK] = pd_ack;
    status[STATUS_FRAME_LSB +: 8] = frame_count;
  end

  // Power controller
  cbe_pwr_ctrl u_pwr_ctrl (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .pd_req(pd_req),
    .pd_ack(pd_ack),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .mbist_start(mbist_start),
    .mbist_finished(mbist_finished),
    .close(close),
    .drained(drained),
    .isolated(isolated),
    .isolate_n(isolate_n),
    .partition_rst_n(partition_rst_n),
    .frame_start(frame_start),
    .sweep_period(settings[SWEEP_PERIOD_LSB +: 8]),
    .sweep_next(sweep_next),
    .frame_count(frame_count)
  );

  // Memory BIST
  cbe_mbist u_mbist (
    .clk(clk),
    .rst_n(reset_n),
    .start(mbist_start),
    .finished(mbist_finished),
    .done(bist_done),
    .pass(bist_pass),
    .fail(bist_fail),
    .bist_enable(bist_enable),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .code_a_data(code_a_captured),
    .code_b_data(code_b_captured),
    .count_a_data(count_a_captured),
    .count_b_data(count_b_captured)
  );

endmodule
