// One capture register as the top builds it, next to the same register with its gate's test enable held at
// 0, both fed by a macro output that changes only at an edge where the macro reads. The functional strobe is
// the clamped men & ren that drive the macro pins, and the real cbe_mbist gives the BIST strobe. The
// partition and the BIST use a capture register only in the cycle after a load that their own read enabled.
// The properties are that after every such load the two registers agree, whatever test_mode does, and that
// every BIST read that the macro takes also raises the BIST strobe.
module capture_gate
  import cbe_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       men,
  input  logic       ren,
  input  logic       mbist_start,
  input  logic [3:0] read_data
);

  logic bist_enable, bist_men, bist_wen, bist_ren, bist_data, compare_read, finished, done, pass;
  logic [WORD_BITS-1:0] bist_addr;
  logic [2*SLOTS+1:0] fail;
  logic macro_read;
  logic [3:0] dout;
  logic [3:0] normal_out;
  logic [3:0] held_out;

  cbe_mbist u_mbist (
    .clk(clk), .rst_n(rst_n), .start(mbist_start), .finished(finished), .done(done), .pass(pass),
    .fail(fail), .bist_enable(bist_enable), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_data(bist_data), .compare_read(compare_read),
    .code_a_data('0), .code_b_data('0), .count_a_data('0), .count_b_data('0)
  );

  // Macro output: the kit model updates its output latch only at an edge where MEN and REN of the selected
  // port are both high, write-through included
  assign macro_read = bist_enable ? (bist_men && bist_ren) : (men && ren);

  always_ff @(posedge clk) begin
    if (macro_read) begin
      dout <= read_data;
    end
  end

  cbe_capture #(.WIDTH(4)) u_normal (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .read(men && ren), .bist_read(compare_read),
    .data_in(dout), .data_out(normal_out)
  );

  cbe_capture #(.WIDTH(4)) u_held (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .read(men && ren), .bist_read(compare_read),
    .data_in(dout), .data_out(held_out)
  );

  // Held register clocked at the last edge, once both gates have seen a low clock phase
  logic loaded = 1'b0;
  logic reset_seen = 1'b0;
  logic [1:0] edges = '0;

  always_ff @(posedge clk) begin
    loaded <= u_held.u_clock_gate.u_cell.open_latched && edges == 2'd2;
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      strobe_follows_macro: assert (!(bist_enable && bist_men && bist_ren) || compare_read);
    end
  end

  always_comb begin
    if (loaded) begin
      test_enable_unseen: assert (normal_out == held_out);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      loads: cover (loaded && bist_enable);
      registers_differ: cover (normal_out != held_out && edges == 2'd2);
    end
  end

endmodule
