// Control column of cbe_core without the slices and the decision unit, whose foreground bit is free, with
// the top's power controller and settings copy around it. The cell stream, the mask tready, rst_n, pd_req,
// the BIST command and its end, and the landing of a settings capture with its sweep period are free
// inputs. The property is that the queue never holds two cells in a cycle in which its head does not leave,
// which is the only cycle in which spare_held keeps its value.
module queue_hold
  import cbe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] s_axis_cell_tdata,
  input  logic        s_axis_cell_tuser,
  input  logic        s_axis_cell_tvalid,
  input  logic        m_axis_mask_tready,
  input  logic        pd_req,
  input  logic        bist_start,
  input  logic        mbist_finished,
  input  logic        capture,
  input  logic [7:0]  capture_period,
  input  logic        foreground
);

  logic close, settings_pending, sweep_next, partition_rst_n;
  logic settings_load, frame_start, drained;
  logic pd_ack, bist_busy, mbist_start, isolated, isolate_n;
  logic [7:0] frame_count;
  logic [7:0] held_period;
  logic [7:0] sweep_period;

  // Top: power controller and frame counter
  cbe_pwr_ctrl u_pwr_ctrl (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .pd_req(pd_req), .pd_ack(pd_ack),
    .bist_start(bist_start), .bist_busy(bist_busy), .mbist_start(mbist_start),
    .mbist_finished(mbist_finished), .close(close), .drained(drained), .isolated(isolated),
    .isolate_n(isolate_n), .partition_rst_n(partition_rst_n), .frame_start(frame_start),
    .sweep_period(sweep_period), .sweep_next(sweep_next), .frame_count(frame_count)
  );

  // Top: held settings, the pending flag and the copy, as in cbe_settings with the capture free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_period <= 8'd16;
      sweep_period <= 8'd16;
      settings_pending <= 1'b0;
    end else begin
      if (capture) begin
        held_period <= capture_period;
      end
      if (settings_load && settings_pending) begin
        sweep_period <= held_period;
      end
      if (capture) begin
        settings_pending <= 1'b1;
      end else if (settings_load) begin
        settings_pending <= 1'b0;
      end
    end
  end

  logic s_axis_cell_tready;
  logic take, head_valid, head_first, head_held, head_covered;
  logic [CELL_BITS-1:0] head_index;
  logic input_empty, input_closed, byte_sent, output_empty;
  logic [1:0] slot_phase;
  logic frame_share, next_share, start_clear;
  logic [7:0] cell_red, cell_green, cell_blue;
  logic [BRIGHT_BITS-1:0] cell_brightness;
  logic [NORM_BITS-1:0] cell_norm;
  logic issue_valid, issue_group, issue_sweep, capture_group;
  logic [WORD_BITS-1:0] issue_word, write_word;
  logic decide_valid, decide_sweep, decide_first, decide_last, decide_flush;
  logic write_valid, write_group;
  logic [7:0] m_axis_mask_tdata;
  logic m_axis_mask_tuser, m_axis_mask_tlast, m_axis_mask_tvalid;

  cbe_input u_input (
    .clk(clk), .rst_n(partition_rst_n),
    .s_axis_cell_tdata(s_axis_cell_tdata), .s_axis_cell_tuser(s_axis_cell_tuser),
    .s_axis_cell_tvalid(s_axis_cell_tvalid), .s_axis_cell_tready(s_axis_cell_tready),
    .close(close), .byte_sent(byte_sent),
    .slot_phase(slot_phase), .frame_share(frame_share), .next_share(next_share), .start_clear(start_clear),
    .take(take), .head_valid(head_valid), .head_first(head_first), .head_held(head_held),
    .head_covered(head_covered), .head_index(head_index), .empty(input_empty), .closed(input_closed),
    .cell_red(cell_red), .cell_green(cell_green), .cell_blue(cell_blue),
    .cell_brightness(cell_brightness), .cell_norm(cell_norm)
  );

  cbe_issue u_issue (
    .clk(clk), .rst_n(partition_rst_n),
    .head_valid(head_valid), .head_first(head_first), .head_held(head_held), .head_covered(head_covered),
    .head_index(head_index), .input_empty(input_empty), .input_closed(input_closed), .take(take),
    .slot_phase(slot_phase), .frame_share(frame_share), .next_share(next_share), .start_clear(start_clear),
    .settings_pending(settings_pending), .sweep_next(sweep_next), .settings_load(settings_load),
    .frame_start(frame_start), .output_empty(output_empty), .drained(drained),
    .issue_valid(issue_valid), .issue_group(issue_group), .issue_word(issue_word), .issue_sweep(issue_sweep),
    .capture_group(capture_group), .decide_valid(decide_valid), .decide_sweep(decide_sweep),
    .decide_first(decide_first), .decide_last(decide_last), .decide_flush(decide_flush),
    .write_valid(write_valid), .write_group(write_group), .write_word(write_word)
  );

  cbe_output u_output (
    .clk(clk), .rst_n(partition_rst_n),
    .bit_valid(decide_valid && !decide_sweep), .bit_value(foreground), .bit_first(decide_first),
    .bit_last(decide_last), .flush(decide_flush),
    .m_axis_mask_tdata(m_axis_mask_tdata), .m_axis_mask_tuser(m_axis_mask_tuser),
    .m_axis_mask_tlast(m_axis_mask_tlast), .m_axis_mask_tvalid(m_axis_mask_tvalid),
    .m_axis_mask_tready(m_axis_mask_tready), .byte_sent(byte_sent), .empty(output_empty)
  );

  // Checked from the first edge after rst_n was low
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && partition_rst_n) begin
      spare_hold_never_entered: assert (!(u_input.queued == 2'd2 && !take));
      queue_full: cover (u_input.queued == 2'd2);
      spare_held_loaded: cover (u_input.queued == 2'd2 && take && u_input.spare_held);
    end
  end

endmodule
