// Blend stage fed from two compare results that differ only where compare_valid is low.
module fifo_entry_reset_blend_harness #(
  parameter bit VALID_DIFFERENCE = 1'b0
) (
  input logic                  rst,
  input logic                  advance,
  input logic [2:0][3:0]       entry_current_weight,
  input logic                  compare_valid,
  input logic                  compare_first,
  input logic                  compare_last,
  input logic                  compare_stripe_last,
  input logic [1:0]            compare_index,
  input logic [3:0]            compare_sad_shift,
  input logic [31:0][3:0]      compare_curve,
  input logic [3:0][9:0]       compare_minimum,
  input logic [3:0][9:0]       compare_maximum,
  input logic [3:0][9:0]       compare_current,
  input logic [3:0][15:0]      original_compare_sad,
  input logic [3:0][11:0]      original_compare_luma,
  input logic [3:0][3:0]       original_compare_confidence,
  input logic [3:0][15:0]      mutated_compare_sad,
  input logic [3:0][11:0]      mutated_compare_luma,
  input logic [3:0][3:0]       mutated_compare_confidence
);

  `define SAME(name) (mutated.name == original.name)

  logic clk;
  logic started = 1'b0;
  logic [527:0] inputs;
  logic [527:0] inputs_high;

  formal_clock clock (.clk(clk));

  // Inputs change only with the rising edge, as flops on clk drive them in the design.
  assign inputs = {rst, advance, entry_current_weight, compare_valid, compare_first, compare_last,
                   compare_stripe_last, compare_index, compare_sad_shift, compare_curve, compare_minimum,
                   compare_maximum, compare_current, original_compare_sad, original_compare_luma,
                   original_compare_confidence, mutated_compare_sad, mutated_compare_luma,
                   mutated_compare_confidence};

  always_ff @(negedge clk) inputs_high <= inputs;

  always_ff @(posedge clk) started <= 1'b1;

  // ENVIRONMENT
  // The compare proof shows that the two results differ only where compare_valid is low. The
  // bad-input run lets them differ in a valid result too.
  always_comb begin
    if (!started) assume (rst);
    if (started && !clk) assume (inputs == inputs_high);
    if (compare_valid && !VALID_DIFFERENCE) begin
      assume (mutated_compare_sad == original_compare_sad && mutated_compare_luma == original_compare_luma
              && mutated_compare_confidence == original_compare_confidence);
    end
  end


  // ORIGINAL
  logic            original_beat_valid;
  logic            original_beat_first;
  logic            original_beat_last;
  logic [3:0][9:0]  original_beat_display;
  logic [3:0][15:0] original_beat_history;
  logic            original_entry_free;
  logic            original_busy;

  sru_blend #(
    .LANES (4)
  ) original (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .advance              (advance),
    .entry_current_weight (entry_current_weight),
    .compare_valid        (compare_valid),
    .compare_first        (compare_first),
    .compare_last         (compare_last),
    .compare_stripe_last  (compare_stripe_last),
    .compare_index        (compare_index),
    .compare_sad_shift    (compare_sad_shift),
    .compare_curve        (compare_curve),
    .compare_sad          (original_compare_sad),
    .compare_minimum      (compare_minimum),
    .compare_maximum      (compare_maximum),
    .compare_current      (compare_current),
    .compare_luma         (original_compare_luma),
    .compare_confidence   (original_compare_confidence),
    .beat_valid           (original_beat_valid),
    .beat_first           (original_beat_first),
    .beat_last            (original_beat_last),
    .beat_display         (original_beat_display),
    .beat_history         (original_beat_history),
    .entry_free           (original_entry_free),
    .busy                 (original_busy)
  );

  // MUTANT
  logic            mutated_beat_valid;
  logic            mutated_beat_first;
  logic            mutated_beat_last;
  logic [3:0][9:0]  mutated_beat_display;
  logic [3:0][15:0] mutated_beat_history;
  logic            mutated_entry_free;
  logic            mutated_busy;

  sru_blend #(
    .LANES (4)
  ) mutated (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .advance              (advance),
    .entry_current_weight (entry_current_weight),
    .compare_valid        (compare_valid),
    .compare_first        (compare_first),
    .compare_last         (compare_last),
    .compare_stripe_last  (compare_stripe_last),
    .compare_index        (compare_index),
    .compare_sad_shift    (compare_sad_shift),
    .compare_curve        (compare_curve),
    .compare_sad          (mutated_compare_sad),
    .compare_minimum      (compare_minimum),
    .compare_maximum      (compare_maximum),
    .compare_current      (compare_current),
    .compare_luma         (mutated_compare_luma),
    .compare_confidence   (mutated_compare_confidence),
    .beat_valid           (mutated_beat_valid),
    .beat_first           (mutated_beat_first),
    .beat_last            (mutated_beat_last),
    .beat_display         (mutated_beat_display),
    .beat_history         (mutated_beat_history),
    .entry_free           (mutated_entry_free),
    .busy                 (mutated_busy)
  );

  // OUTPUTS
  always_comb begin
    beat_control_equal: assert ({mutated_beat_valid, mutated_beat_first, mutated_beat_last, mutated_entry_free, mutated_busy}
                                == {original_beat_valid, original_beat_first, original_beat_last, original_entry_free, original_busy});
    if (original_beat_valid) begin
      beat_data_equal: assert (mutated_beat_display == original_beat_display && mutated_beat_history == original_beat_history);
    end
  end

  // INVARIANTS
  // Every stage loads at once, so history data differ only in a stage whose valid flag is low.
  always_comb begin
    blend_flags_equal: assert (`SAME(index_valid) && `SAME(index_first)
                               && `SAME(index_last) && `SAME(index_stripe_last)
                               && `SAME(index_entry) && `SAME(index_curve)
                               && `SAME(first_valid) && `SAME(first_first)
                               && `SAME(first_last) && `SAME(first_stripe_last)
                               && `SAME(first_current_weight)
                               && `SAME(second_valid) && `SAME(second_first)
                               && `SAME(second_last) && `SAME(second_stripe_last)
                               && `SAME(third_valid) && `SAME(third_first)
                               && `SAME(third_last) && `SAME(third_stripe_last));
  end

  for (genvar i = 0; i < 4; i++) begin : lane
    always_comb begin
      blend_current_equal: assert (`SAME(lane[i].index_minimum) && `SAME(lane[i].index_maximum)
                                   && `SAME(lane[i].index_current) && `SAME(lane[i].first_current));
      if (original.index_valid) begin
        blend_index_equal: assert (`SAME(lane[i].index_value) && `SAME(lane[i].index_luma)
                                   && `SAME(lane[i].index_confidence));
      end
      if (original.first_valid) begin
        blend_first_equal: assert (`SAME(lane[i].first_weight) && `SAME(lane[i].first_clamped)
                                   && `SAME(lane[i].first_confidence));
      end
      if (original.second_valid) begin
        blend_second_equal: assert (`SAME(lane[i].second_fraction) && `SAME(lane[i].second_difference)
                                    && `SAME(lane[i].second_clamped) && `SAME(lane[i].second_confidence));
      end
      if (original.third_valid) begin
        blend_third_equal: assert (`SAME(lane[i].third_sum) && `SAME(lane[i].third_carry)
                                   && `SAME(lane[i].third_confidence));
      end
    end
  end

  `undef SAME

endmodule
