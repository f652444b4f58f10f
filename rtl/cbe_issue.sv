// Every cycle is the read slot of one bank group, and the issue unit gives it to the cell at the input queue
// head (a match op) or to the sweep of the next list of that group. A cell takes the first slot of its group
// that cells may use, which the input stage has already settled, and the sweep takes every slot left free,
// holding any sweep op whose list was issued 2, 4, 6 or 8 cycles earlier. Each issued op then travels down a
// control-column pipeline, and the unit also sequences frame starts, the settings load and the drain.

module cbe_issue
  import cbe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Input queue head
  input  logic                 head_valid,
  input  logic                 head_first,
  input  logic                 head_held,
  input  logic                 head_covered,
  input  logic [CELL_BITS-1:0] head_index,
  input  logic                 input_empty,
  input  logic                 input_closed,
  output logic                 take,

  // Slot schedule to the input stage
  output logic [1:0]           slot_phase,
  output logic                 frame_share,
  output logic                 next_share,
  output logic                 start_clear,

  // Frame, settings and power-down handshake
  input  logic                 settings_pending,
  input  logic                 sweep_next,
  output logic                 settings_load,
  output logic                 frame_start,
  input  logic                 output_empty,
  output logic                 drained,

  // Issue register (t-2)
  output logic                 issue_valid,
  output logic                 issue_group,
  output logic [WORD_BITS-1:0] issue_word,
  output logic                 issue_sweep,

  // Count read data select (t+1)
  output logic                 capture_group,

  // Decision stage (t+5)
  output logic                 decide_valid,
  output logic                 decide_sweep,
  output logic                 decide_first,
  output logic                 decide_last,
  output logic                 decide_flush,

  // Count write-back stage (t+7)
  output logic                 write_valid,
  output logic                 write_group,
  output logic [WORD_BITS-1:0] write_word
);

  // Stage s of the op pipeline is loaded at cycle t-2+s
  localparam int STAGES = 10;
  localparam int CAPTURE_STAGE = 3;
  localparam int DECIDE_STAGE = 7;
  localparam int WRITE_STAGE = 9;

  // An op issued at edge X writes back at X+11, so a read issued at X+10 or later sees its result
  localparam int AGE_BITS = 4;
  localparam logic [AGE_BITS-1:0] AGE_MAX = '1;
  localparam logic [AGE_BITS-1:0] LANDED_AGE = 4'd10;
  localparam logic [AGE_BITS-1:0] DRAINED_AGE = 4'd12;

  // settings_load leaves at edge L, the top loads its copy at L+1, and the slice banks and sweep_next_seen
  // follow at L+2. The first cell's issue register loads at L+3 at the earliest, so the sweep flag it samples
  // and the settings it first uses at its read edge L+5 both come from the new copy.
  localparam logic [1:0] LOAD_DELAY = 2'd2;

  localparam logic [WORD_BITS:0] SWEEP_DONE = (WORD_BITS + 1)'(WORDS);
  localparam logic [CELL_BITS-1:0] LAST_CELL = CELL_BITS'(CELLS - 1);

  // A previous frame of at least this many issued cells keeps every op of it at least ten cycles ahead of the
  // same list in the next frame, so the next frame needs no landing wait.
  localparam int SHORT_FRAME_BITS = 4;

  logic                                  slot_group;

  logic                                  sweep_next_seen;
  logic                                  frame_open;
  logic                                  sweep_frame;
  logic [CELL_BITS:0]                    issued_cells;
  logic [1:0][WORD_BITS:0]               sweep_pointer;

  logic [AGE_BITS-1:0]                   op_age;
  logic                                  settings_loaded;
  logic [1:0]                            load_delay;

  logic [STAGES-1:0]                     stage_valid;
  logic [STAGES-1:0]                     stage_group;
  logic [STAGES-1:0][WORD_BITS-1:0]      stage_word;
  logic [DECIDE_STAGE:0]                 stage_sweep;
  logic [DECIDE_STAGE:0]                 stage_first;
  logic [DECIDE_STAGE:0]                 stage_last;
  logic [DECIDE_STAGE:0]                 stage_flush;

  logic [WORD_BITS-1:0]                  head_word;
  logic                                  head_group;
  logic                                  head_last;
  logic                                  head_slot;
  logic                                  cell_slot;

  logic [WORD_BITS:0]                    slot_pointer;
  logic [WORD_BITS-1:0]                  sweep_word;
  logic                                  sweep_left;
  logic                                  sweep_due;
  logic                                  sweep_matched;
  logic                                  sweep_busy;
  logic                                  sweep_ready;

  logic                                  frame_cut;
  logic                                  cells_over;
  logic                                  landed;
  logic                                  short_frame;
  logic                                  load_needed;
  logic                                  load_waiting;
  logic                                  load_now;
  logic                                  start_open;
  logic                                  start_ready;
  logic                                  issue_sweep_now;
  logic                                  frame_begin;

  // Free-running slot phase
  // Bit 0 is the group that reads. On a sweep frame bit 1 marks the sweep's own slots.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= '0;
    end else begin
      slot_phase <= slot_phase + 1'b1;
    end
  end

  assign slot_group = slot_phase[0];

  // Sweep flag, registered at the east edge
  // The top's frame counter moves one edge after frame_start and this register one edge later. The next
  // frame's first cell follows at least 16 issued cells or waits for every op to land, so it never samples a
  // stale flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_next_seen <= 1'b0;
    end else begin
      sweep_next_seen <= sweep_next;
    end
  end

  // Head cell
  assign head_word = head_index[CELL_BITS-1:1];
  assign head_group = head_index[0];
  assign head_last = head_index == LAST_CELL;

  // Sweep interlock against ops 2, 4, 6 and 8 cycles back. Those were issued in slots of the current parity,
  // so they belong to the current group and only the word needs comparing. A match op needs no such check,
  // since its frame's sweep of the list comes after it and the frame-start hold covers the frame before.
  always_comb begin
    sweep_busy = 1'b0;
    for (int s = 1; s <= DECIDE_STAGE; s += 2) begin
      sweep_busy = sweep_busy || (stage_valid[s] && stage_word[s] == sweep_word);
    end
  end

  // Frame end
  assign frame_cut = frame_open && (head_first || (input_closed && input_empty));
  assign cells_over = !frame_open || frame_cut;

  // Sweep candidate of this slot's group
  assign slot_pointer = slot_group ? sweep_pointer[1] : sweep_pointer[0];
  assign sweep_word = slot_pointer[WORD_BITS-1:0];
  assign sweep_left = !slot_pointer[WORD_BITS];
  assign sweep_due = !sweep_pointer[0][WORD_BITS] || !sweep_pointer[1][WORD_BITS];
  assign sweep_matched = {1'b0, sweep_word, slot_group} < issued_cells;
  assign sweep_ready = sweep_left && !sweep_busy && (cells_over || sweep_matched);

  // Frame start holds
  // start_clear tells the input stage that a first cell accepted now may issue at its first slot. After a
  // sweep frame or a short frame it needs every op landed and no cell queued. It leaves out the load states,
  // which only a held first cell can be in, and the input stage commits no cell while one waits.
  assign landed = op_age >= LANDED_AGE;
  assign short_frame = issued_cells[CELL_BITS:SHORT_FRAME_BITS] == '0;
  assign load_needed = settings_pending && !settings_loaded;
  assign load_waiting = settings_loaded && load_delay != '0;
  assign start_open = !sweep_due && !load_needed && !load_waiting;
  assign start_ready = start_open && (landed || !(sweep_frame || short_frame));
  assign start_clear = !sweep_due && !settings_pending && (!(sweep_frame || short_frame) || (landed && input_empty));
  assign load_now = head_held && !sweep_due && load_needed && landed;

  assign frame_share = sweep_frame;
  assign next_share = sweep_next_seen;

  // Slot arbitration
  // A cell takes its group's slot unless the sweep owns it. A first cell takes any slot of group A, once
  // committed or once its hold ends. The sweep takes every slot that no cell takes.
  assign head_slot = head_valid && head_group == slot_group;
  assign cell_slot = head_first ? !head_held || (head_covered && start_ready) : !(sweep_frame && slot_phase[1]);
  assign take = head_slot && cell_slot;
  assign issue_sweep_now = sweep_ready && !take;
  assign frame_begin = take && head_first;

  // Frame and sweep progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      sweep_frame <= 1'b0;
      issued_cells <= '0;
      sweep_pointer <= {2{SWEEP_DONE}};
    end else begin
      if (issue_sweep_now) begin
        sweep_pointer[slot_group] <= slot_pointer + 1'b1;
      end

      if (frame_cut) begin
        frame_open <= 1'b0;
      end

      if (take) begin
        issued_cells <= issued_cells + 1'b1;
        if (head_last) begin
          frame_open <= 1'b0;
        end
      end

      if (frame_begin) begin
        frame_open <= 1'b1;
        sweep_frame <= sweep_next_seen;
        issued_cells <= (CELL_BITS + 1)'(1);
        sweep_pointer <= sweep_next_seen ? '0 : {2{SWEEP_DONE}};
      end
    end
  end

  // Landing, settings load and drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_age <= AGE_MAX;
      settings_load <= 1'b0;
      settings_loaded <= 1'b0;
      load_delay <= '0;
      frame_start <= 1'b0;
      drained <= 1'b0;
    end else begin
      if (take || issue_sweep_now || frame_cut) begin
        op_age <= AGE_BITS'(1);
      end else if (op_age != AGE_MAX) begin
        op_age <= op_age + 1'b1;
      end

      settings_load <= load_now;
      if (load_now) begin
        settings_loaded <= 1'b1;
        load_delay <= LOAD_DELAY;
      end else if (load_delay != '0) begin
        load_delay <= load_delay - 1'b1;
      end
      if (frame_begin) begin
        settings_loaded <= 1'b0;
      end

      frame_start <= frame_begin;

      drained <= input_closed && input_empty && !frame_open && !sweep_due && op_age >= DRAINED_AGE && output_empty;
    end
  end

  // Op pipeline, valid and frame-end marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_flush <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], take || issue_sweep_now};
      stage_flush <= {stage_flush[DECIDE_STAGE-1:0], frame_cut};
    end
  end

  // Op pipeline fields, used only under their valid bit, so they go without reset
  always_ff @(posedge clk) begin
    stage_group <= {stage_group[STAGES-2:0], slot_group};
    stage_word <= {stage_word[STAGES-2:0], issue_sweep_now ? sweep_word : head_word};
    stage_sweep <= {stage_sweep[DECIDE_STAGE-1:0], issue_sweep_now};
    stage_first <= {stage_first[DECIDE_STAGE-1:0], head_first};
    stage_last <= {stage_last[DECIDE_STAGE-1:0], head_last};
  end

  // Stage taps
  assign issue_valid = stage_valid[0];
  assign issue_group = stage_group[0];
  assign issue_word = stage_word[0];
  assign issue_sweep = stage_sweep[0];

  assign capture_group = stage_group[CAPTURE_STAGE];

  assign decide_valid = stage_valid[DECIDE_STAGE];
  assign decide_sweep = stage_sweep[DECIDE_STAGE];
  assign decide_first = stage_first[DECIDE_STAGE];
  assign decide_last = stage_last[DECIDE_STAGE];
  assign decide_flush = stage_flush[DECIDE_STAGE];

  assign write_valid = stage_valid[WRITE_STAGE];
  assign write_group = stage_group[WRITE_STAGE];
  assign write_word = stage_word[WRITE_STAGE];

endmodule
