// Run-ahead FIFO without the reset term of entry 3's clock enable, beside the design's own FIFO.
module fifo_entry_reset_harness #(
  parameter bit COMPARE_IN_RESET = 1'b1,
  parameter int RESET_EDGES      = 2
) (
  input logic        rst,
  input logic        push,
  input logic [65:0] push_data,
  input logic        pop
);

  logic        clk;
  logic        started = 1'b0;
  logic [68:0] inputs;
  logic [68:0] inputs_high;
  logic [1:0]  reset_run = 2'd0;
  logic        original_head_valid;
  logic        mutated_head_valid;
  logic [65:0] original_head_data;
  logic [65:0] mutated_head_data;
  logic [3:0]  original_count;
  logic [3:0]  mutated_count;

  formal_clock clock (.clk(clk));

  // Inputs change only with the rising edge, as flops on clk drive them in the design.
  assign inputs = {rst, push, push_data, pop};

  always_ff @(negedge clk) inputs_high <= inputs;

  always_ff @(posedge clk) begin
    started   <= 1'b1;
    reset_run <= rst ? ((reset_run == 2'd2) ? 2'd2 : reset_run + 2'd1) : 2'd0;
  end

  // ENVIRONMENT
  // The interface holds rst_n low for at least four cycles, so the synchronized reset stays high for
  // four edges. Two are enough here. The sequencer commits no more beats than the FIFO holds, so
  // nothing is pushed into a full FIFO that is not popped in the same cycle.
  always_comb begin
    if (!started) assume (rst);
    if (started && !clk) assume (inputs == inputs_high);
    if (RESET_EDGES > 1 && reset_run == 2'd1) assume (rst);
    assume (!(push && original_count == 4'd12 && !(pop && original_head_valid)));
  end

  // ORIGINAL AND MUTANT
  // Scan enable is held at 0, as in functional mode.
  sru_history_fifo #(
    .WIDTH (66),
    .DEPTH (12)
  ) original (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .push       (push),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (original_head_valid),
    .head_data  (original_head_data),
    .count      (original_count)
  );

  sru_history_fifo_mutated #(
    .WIDTH (66),
    .DEPTH (12)
  ) mutated (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .push       (push),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (mutated_head_valid),
    .head_data  (mutated_head_data),
    .count      (mutated_count)
  );

  // OUTPUTS
  always_comb begin
    if (COMPARE_IN_RESET || !rst) begin
      head_valid_equal: assert (mutated_head_valid == original_head_valid);
      head_data_equal: assert (mutated_head_data == original_head_data);
      count_equal: assert (mutated_count == original_count);
    end
  end

  // INVARIANTS
  // Entry 3 may differ only while it holds no beat, that is while it lies outside the stored run
  // that starts at the read pointer.
  logic [3:0] entry_three_offset;
  logic [4:0] write_index;

  assign entry_three_offset = (original.read_pointer <= 4'd3) ? 4'd3 - original.read_pointer : 4'd14 - original.read_pointer;
  assign write_index = ({1'b0, original.read_pointer} + {1'b0, original.stored}) % 5'd11;

  always_comb begin
    if (started) begin
      control_equal: assert (mutated.write_select == original.write_select
                             && mutated.read_pointer == original.read_pointer
                             && mutated.stored == original.stored);
      occupancy: assert (original.count == original.stored + {3'd0, original.head_valid}
                         && (original.head_valid || original.stored <= 4'd1)
                         && original.read_pointer <= 4'd10
                         && original.stored <= 4'd11
                         && original.write_select == (11'd1 << write_index));
      if (reset_run != 2'd1) begin
        head_equal: assert (mutated.head_data == original.head_data);
      end
      if (entry_three_offset < original.stored) begin
        live_entry_equal: assert (mutated.entries[3] == original.entries[3]);
      end
    end
  end

  for (genvar e = 0; e < 11; e++) begin : entry_check
    if (e != 3) begin : other
      always_comb begin
        entry_equal: assert (mutated.entries[e] == original.entries[e]);
      end
    end
  end

endmodule
