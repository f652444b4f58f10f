// The input stage numbers each accepted beat within its frame and drops the beats that no open frame takes.
// It accepts a cell only when the read slot that the cell will take is already settled, at most two cycles
// after the beat enters the queue, so every wait shows as a low tready before the handshake and the latency
// from the handshake is fixed. The first cell of a frame is the exception: it may wait in the queue for the
// frame-start hold, and tready then stays low until it issues.

module cbe_input
  import cbe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Cell stream
  input  logic [23:0]            s_axis_cell_tdata,
  input  logic                   s_axis_cell_tuser,
  input  logic                   s_axis_cell_tvalid,
  output logic                   s_axis_cell_tready,

  input  logic                   close,
  input  logic                   byte_sent,

  // Slot schedule of the issue unit
  input  logic [1:0]             slot_phase,
  input  logic                   frame_share,
  input  logic                   next_share,
  input  logic                   start_clear,

  // Queue head to the issue unit
  input  logic                   take,
  output logic                   head_valid,
  output logic                   head_first,
  output logic                   head_held,
  output logic                   head_covered,
  output logic [CELL_BITS-1:0]   head_index,
  output logic                   empty,
  output logic                   closed,

  // Cell broadcast (t-2)
  output logic [7:0]             cell_red,
  output logic [7:0]             cell_green,
  output logic [7:0]             cell_blue,
  output logic [BRIGHT_BITS-1:0] cell_brightness,
  output logic [NORM_BITS-1:0]   cell_norm
);

  // Next index 1024 means no frame is open and beats without tuser are dropped
  localparam logic [CELL_BITS:0] NO_FRAME = (CELL_BITS + 1)'(CELLS);
  localparam logic [CELL_BITS:0] LAST_INDEX = (CELL_BITS + 1)'(CELLS - 1);
  localparam int FIFO_BYTES = 4;
  localparam logic [2:0] FULL_CREDIT = 3'(FIFO_BYTES);

  logic [CELL_BITS:0]               next_index;
  logic                             frame_open;
  logic [CELL_BITS:0]               plain_next_index;
  logic                             accept;
  logic                             accept_cell;
  logic                             accept_first;

  logic [23:0]                      head_data;
  logic                             head_first_entry;
  logic                             head_held_entry;
  logic [23:0]                      spare_data;
  logic [CELL_BITS-1:0]             spare_index;
  logic                             spare_first;
  logic                             spare_held;
  logic [CELL_BITS-1:0]             beat_index;
  logic                             beat_held;
  logic [1:0]                       queued;

  logic [1:0]                       slot_wait;
  logic                             first_pending;
  logic                             first_waiting;
  logic                             share;
  logic                             next_group;
  logic                             commit;
  logic                             cell_early;
  logic                             first_early;
  logic                             first_late;
  logic [1:0]                       wait_idle;
  logic [1:0]                       wait_cell;
  logic [1:0]                       wait_first;
  logic                             ready_idle;
  logic                             ready_cell;
  logic                             ready_first;

  logic [2:0]                       credit;
  logic                             credit_free;
  logic [2:0]                       credit_kept;
  logic [2:0]                       credit_taken;
  logic                             reserve_cell;
  logic                             reserve_beat;
  logic                             byte_sent_seen;

  logic [7:0]                       head_red;
  logic [7:0]                       head_green;
  logic [7:0]                       head_blue;
  logic [15:0]                      red_square;
  logic [15:0]                      green_square;
  logic [15:0]                      blue_square;

  // Square of an 8-bit value from its distinct partial products. Each cross term x[i] x[j] appears once at
  // double weight, which maps to about two thirds of the cells of a general 8 by 8 multiplier and a path
  // shorter by about a nanosecond at the slow corner.
  function automatic logic [15:0] square(input logic [7:0] value);
    logic [15:0] total;
    logic [7:0] above;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total[2*i] = value[i];
    end
    for (int i = 0; i < 7; i++) begin
      above = value & ~((8'd2 << i) - 8'd1) & {8{value[i]}};
      total = total + (16'(above) << (i + 1));
    end
    return total;
  endfunction

  // A slot of the given phase may carry a cell of the group. While a sweep frame's cells come, a cell
  // takes only the first two phases of four, and the sweep owns the others.
  function automatic logic eligible(input logic [1:0] phase, input logic group, input logic shared);
    return phase[0] == group && !(shared && phase[1]);
  endfunction

  // Whether the beat offered in the coming cycle finds a slot of its group in the first or second cycle
  // after it enters the queue, and after the last settled slot, which lies wait_count cycles ahead.
  function automatic logic fits(input logic [1:0] wait_count, input logic [1:0] phase, input logic group,
                                input logic shared);
    return (wait_count == '0 && eligible(phase + 2'd2, group, shared))
           || (wait_count <= 2'd1 && eligible(phase + 2'd3, group, shared));
  endfunction

  // Frame numbering
  assign frame_open = !next_index[CELL_BITS];
  assign plain_next_index = frame_open ? next_index + 1'b1 : next_index;
  assign accept = s_axis_cell_tvalid && s_axis_cell_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= NO_FRAME;
      closed <= 1'b0;
    end else begin
      if (close) begin
        next_index <= NO_FRAME;
      end else if (accept) begin
        next_index <= s_axis_cell_tuser ? (CELL_BITS + 1)'(1) : plain_next_index;
      end
      closed <= close;
    end
  end

  // Queue
  // Only kept cells enter. Every cell leaves at most two cycles after it enters, and a first cell that
  // waits longer keeps tready low, so two entries always hold the queue. The head register holds the oldest
  // cell, so the issue decision and the squares start from registers.
  assign accept_cell = accept && !s_axis_cell_tuser && frame_open;
  assign accept_first = accept && s_axis_cell_tuser;
  assign beat_index = s_axis_cell_tuser ? '0 : next_index[CELL_BITS-1:0];
  assign beat_held = s_axis_cell_tuser && !commit;

  assign head_valid = queued != '0;
  assign head_first = head_valid && head_first_entry;
  assign head_held = head_valid && head_held_entry;
  assign empty = !head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
      head_first_entry <= 1'b0;
      head_held_entry <= 1'b0;
    end else begin
      queued <= queued - 2'(take) + 2'(accept_cell || accept_first);
      if (!head_valid || take) begin
        head_first_entry <= queued == 2'd2 ? spare_first : s_axis_cell_tuser;
        head_held_entry <= queued == 2'd2 ? spare_held : beat_held;
      end
    end
  end

  // Entries, qualified by the occupancy, so they go without reset
  always_ff @(posedge clk) begin
    if (!head_valid || take) begin
      head_data <= queued == 2'd2 ? spare_data : s_axis_cell_tdata;
      head_index <= queued == 2'd2 ? spare_index : beat_index;
    end
    if (queued != 2'd2 || take) begin
      spare_data <= s_axis_cell_tdata;
      spare_index <= beat_index;
      spare_first <= s_axis_cell_tuser;
      spare_held <= beat_held;
    end
  end

  // Slot schedule
  // slot_wait counts the cycles to the slot settled for the last accepted cell. A cell goes to the first
  // slot of its group after that one, and a cell offered in the coming cycle is accepted only if that slot
  // lies within two cycles of its entry. A first cell commits to its slot only when the issue unit has no
  // frame-start hold to apply, and otherwise waits at the head alone.
  assign share = first_pending ? next_share : frame_share;
  assign next_group = next_index[0];
  assign credit_free = credit != '0 || byte_sent_seen;
  assign commit = start_clear && !first_pending && credit_free;

  assign cell_early = slot_wait == '0 && eligible(slot_phase + 2'd1, next_group, share);
  assign wait_cell = cell_early ? 2'd0 : 2'd1;
  assign first_early = slot_wait == '0 && slot_phase[0];
  assign first_late = slot_wait != '0 && slot_phase[0];
  assign wait_first = first_early ? 2'd0 : (first_late ? 2'd2 : 2'd1);
  assign wait_idle = slot_wait == '0 ? 2'd0 : slot_wait - 2'd1;

  assign ready_idle = !frame_open
                      || (fits(wait_idle, slot_phase, next_group, share) && (next_index[2:0] != '0 || credit_free));
  assign ready_cell = !frame_open || next_index == LAST_INDEX
                      || (fits(wait_cell, slot_phase, !next_group, share) && (next_index[2:0] != 3'd7 || credit_free));
  assign ready_first = commit && fits(wait_first, slot_phase, 1'b1, next_share);

  // tready and the schedule
  // tvalid and tuser pick tready from three values prepared from registers, so the port bits reach the
  // register through two gates. tready never depends on tvalid in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_cell_tready <= 1'b0;
      slot_wait <= '0;
      first_pending <= 1'b0;
      first_waiting <= 1'b0;
    end else begin
      s_axis_cell_tready <= !close && !first_waiting
                            && (!accept ? ready_idle : (s_axis_cell_tuser ? ready_first : ready_cell));

      if (accept_first && commit) begin
        slot_wait <= wait_first;
      end else if (accept_cell) begin
        slot_wait <= wait_cell;
      end else begin
        slot_wait <= wait_idle;
      end

      if (accept_first) begin
        first_pending <= 1'b1;
      end else if (take && head_first) begin
        first_pending <= 1'b0;
      end

      if (accept_first && !commit) begin
        first_waiting <= 1'b1;
      end else if (take && head_held) begin
        first_waiting <= 1'b0;
      end
    end
  end

  // Output FIFO credit
  // A cell that starts a byte takes a free FIFO byte when it is accepted, or a waiting first cell when it
  // issues. The returned byte is registered first, which keeps the mask tready port off these paths at the
  // cost of one cycle of credit.
  // Both sums come from registers, and tvalid and tuser only pick one of them, which keeps the port bits two
  // gates from the register.
  assign credit_kept = credit + 3'(byte_sent_seen);
  assign credit_taken = credit_kept - 3'd1;
  assign reserve_cell = frame_open && next_index[2:0] == '0;
  assign reserve_beat = s_axis_cell_tuser ? commit : reserve_cell;
  assign head_covered = !head_held || credit != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_sent_seen <= 1'b0;
      credit <= FULL_CREDIT;
    end else begin
      byte_sent_seen <= byte_sent;
      credit <= (accept && reserve_beat) || (take && head_held) ? credit_taken : credit_kept;
    end
  end

  // Brightness and squared norm
  assign head_red = head_data[23:16];
  assign head_green = head_data[15:8];
  assign head_blue = head_data[7:0];
  assign red_square = square(head_red);
  assign green_square = square(head_green);
  assign blue_square = square(head_blue);

  // Cell broadcast register, qualified by the issue valid bit, so it goes without reset. It follows the
  // queue head every cycle instead of loading on the issue decision, which keeps that decision off about
  // sixty enables.
  always_ff @(posedge clk) begin
    cell_red <= head_red;
    cell_green <= head_green;
    cell_blue <= head_blue;
    cell_brightness <= BRIGHT_BITS'(head_red) + BRIGHT_BITS'(head_green) + BRIGHT_BITS'(head_blue);
    cell_norm <= NORM_BITS'(red_square) + NORM_BITS'(green_square) + NORM_BITS'(blue_square);
  end

endmodule
