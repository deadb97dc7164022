// Compare stage fed from two windows that differ only where window_valid is low.
module fifo_entry_reset_compare_harness #(
  parameter bit VALID_DIFFERENCE = 1'b0
) (
  input logic                  rst,
  input logic                  advance,
  input logic                  window_valid,
  input logic                  window_first,
  input logic                  window_last,
  input logic                  window_stripe_last,
  input logic [1:0]            window_index,
  input logic [2:0][5:0][9:0]  window_current,
  input logic [2:0][5:0][11:0] original_window_luma,
  input logic [3:0][3:0]       original_window_confidence,
  input logic [2:0][5:0][11:0] mutated_window_luma,
  input logic [3:0][3:0]       mutated_window_confidence,
  input logic [2:0][3:0]       entry_sad_shift,
  input logic [2:0][31:0][3:0] entry_curve
);

  `define SAME(name) (mutated.name == original.name)

  logic clk;
  logic started = 1'b0;
  logic [1047:0] inputs;
  logic [1047:0] inputs_high;

  formal_clock clock (.clk(clk));

  // Inputs change only with the rising edge, as flops on clk drive them in the design.
  assign inputs = {rst, advance, window_valid, window_first, window_last, window_stripe_last, window_index,
                   window_current, original_window_luma, original_window_confidence, mutated_window_luma,
                   mutated_window_confidence, entry_sad_shift, entry_curve};

  always_ff @(negedge clk) inputs_high <= inputs;

  always_ff @(posedge clk) started <= 1'b1;

  // ENVIRONMENT
  // The window proof shows that the two windows differ only where window_valid is low. The bad-input
  // run lets them differ in a valid window too.
  always_comb begin
    if (!started) assume (rst);
    if (started && !clk) assume (inputs == inputs_high);
    if (window_valid && !VALID_DIFFERENCE) begin
      assume (mutated_window_luma == original_window_luma && mutated_window_confidence == original_window_confidence);
    end
  end


  // ORIGINAL
  sru_compare #(
    .LANES (4)
  ) original (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .advance             (advance),
    .window_valid        (window_valid),
    .window_first        (window_first),
    .window_last         (window_last),
    .window_stripe_last  (window_stripe_last),
    .window_index        (window_index),
    .window_current      (window_current),
    .window_luma         (original_window_luma),
    .window_confidence   (original_window_confidence),
    .entry_sad_shift     (entry_sad_shift),
    .entry_curve         (entry_curve),
    .compare_valid       (),
    .compare_first       (),
    .compare_last        (),
    .compare_stripe_last (),
    .compare_index       (),
    .compare_sad_shift   (),
    .compare_curve       (),
    .compare_sad         (),
    .compare_minimum     (),
    .compare_maximum     (),
    .compare_current     (),
    .compare_luma        (),
    .compare_confidence  (),
    .busy                ()
  );

  // MUTANT
  sru_compare #(
    .LANES (4)
  ) mutated (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .advance             (advance),
    .window_valid        (window_valid),
    .window_first        (window_first),
    .window_last         (window_last),
    .window_stripe_last  (window_stripe_last),
    .window_index        (window_index),
    .window_current      (window_current),
    .window_luma         (mutated_window_luma),
    .window_confidence   (mutated_window_confidence),
    .entry_sad_shift     (entry_sad_shift),
    .entry_curve         (entry_curve),
    .compare_valid       (),
    .compare_first       (),
    .compare_last        (),
    .compare_stripe_last (),
    .compare_index       (),
    .compare_sad_shift   (),
    .compare_curve       (),
    .compare_sad         (),
    .compare_minimum     (),
    .compare_maximum     (),
    .compare_current     (),
    .compare_luma        (),
    .compare_confidence  (),
    .busy                ()
  );


  // OUTPUTS
  // The results are the stage registers, checked below, and busy is their valid flags.

  // INVARIANTS
  // Every stage loads at once, so history data differ only in a stage whose valid flag is low.
  always_comb begin
    compare_first_equal: assert (`SAME(first_valid) && `SAME(first_first)
                                 && `SAME(first_last) && `SAME(first_stripe_last)
                                 && `SAME(first_index) && `SAME(first_column_minimum)
                                 && `SAME(first_column_maximum) && `SAME(first_current));
    if (original.first_valid) begin
      compare_first_history_equal: assert (`SAME(first_absolute) && `SAME(first_luma)
                                           && `SAME(first_confidence));
    end
    compare_second_equal: assert (`SAME(second_valid) && `SAME(second_first)
                                  && `SAME(second_last) && `SAME(second_stripe_last)
                                  && `SAME(second_index) && `SAME(second_minimum)
                                  && `SAME(second_maximum) && `SAME(second_current));
    if (original.second_valid) begin
      compare_second_history_equal: assert (`SAME(second_column_sum) && `SAME(second_luma)
                                            && `SAME(second_confidence));
    end
    compare_result_equal: assert (`SAME(compare_valid) && `SAME(compare_first)
                                  && `SAME(compare_last) && `SAME(compare_stripe_last)
                                  && `SAME(compare_index) && `SAME(compare_sad_shift)
                                  && `SAME(compare_curve) && `SAME(compare_minimum)
                                  && `SAME(compare_maximum) && `SAME(compare_current));
    if (original.compare_valid) begin
      compare_result_history_equal: assert (`SAME(compare_sad) && `SAME(compare_luma)
                                            && `SAME(compare_confidence));
    end
  end


  `undef SAME

endmodule
