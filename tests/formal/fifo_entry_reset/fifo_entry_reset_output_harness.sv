// Output stage fed from two blend beats that differ only where beat_valid is low.
module fifo_entry_reset_output_harness #(
  parameter bit VALID_DIFFERENCE = 1'b0
) (
  input logic                  rst,
  input logic                  beat_valid,
  input logic                  beat_first,
  input logic                  beat_last,
  input logic [3:0][9:0]       original_beat_display,
  input logic [3:0][15:0]      original_beat_history,
  input logic [3:0][9:0]       mutated_beat_display,
  input logic [3:0][15:0]      mutated_beat_history,
  input logic                  disp_tready,
  input logic                  hist_tready
);

  `define SAME(name) (mutated.name == original.name)

  logic clk;
  logic started = 1'b0;
  logic [213:0] inputs;
  logic [213:0] inputs_high;

  formal_clock clock (.clk(clk));

  // Inputs change only with the rising edge, as flops on clk drive them in the design.
  assign inputs = {rst, beat_valid, beat_first, beat_last, original_beat_display, original_beat_history,
                   mutated_beat_display, mutated_beat_history, disp_tready, hist_tready};

  always_ff @(negedge clk) inputs_high <= inputs;

  always_ff @(posedge clk) started <= 1'b1;

  // ENVIRONMENT
  // The blend proof shows that the two beats differ only where beat_valid is low. The bad-input run
  // lets them differ in a valid beat too.
  always_comb begin
    if (!started) assume (rst);
    if (started && !clk) assume (inputs == inputs_high);
    if (beat_valid && !VALID_DIFFERENCE) begin
      assume (mutated_beat_display == original_beat_display && mutated_beat_history == original_beat_history);
    end
  end


  // ORIGINAL
  logic        original_advance;
  logic        original_advance_next;
  logic        original_disp_tvalid;
  logic [39:0] original_disp_tdata;
  logic        original_disp_tuser;
  logic        original_disp_tlast;
  logic        original_hist_tvalid;
  logic [63:0] original_hist_tdata;
  logic        original_hist_tuser;
  logic        original_hist_tlast;
  logic        original_busy;

  sru_output #(
    .LANES (4)
  ) original (
    .clk          (clk),
    .rst          (rst),
    .advance      (original_advance),
    .advance_next (original_advance_next),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_display (original_beat_display),
    .beat_history (original_beat_history),
    .disp_tvalid  (original_disp_tvalid),
    .disp_tready  (disp_tready),
    .disp_tdata   (original_disp_tdata),
    .disp_tuser   (original_disp_tuser),
    .disp_tlast   (original_disp_tlast),
    .hist_tvalid  (original_hist_tvalid),
    .hist_tready  (hist_tready),
    .hist_tdata   (original_hist_tdata),
    .hist_tuser   (original_hist_tuser),
    .hist_tlast   (original_hist_tlast),
    .busy         (original_busy)
  );

  // MUTANT
  logic        mutated_advance;
  logic        mutated_advance_next;
  logic        mutated_disp_tvalid;
  logic [39:0] mutated_disp_tdata;
  logic        mutated_disp_tuser;
  logic        mutated_disp_tlast;
  logic        mutated_hist_tvalid;
  logic [63:0] mutated_hist_tdata;
  logic        mutated_hist_tuser;
  logic        mutated_hist_tlast;
  logic        mutated_busy;

  sru_output #(
    .LANES (4)
  ) mutated (
    .clk          (clk),
    .rst          (rst),
    .advance      (mutated_advance),
    .advance_next (mutated_advance_next),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_display (mutated_beat_display),
    .beat_history (mutated_beat_history),
    .disp_tvalid  (mutated_disp_tvalid),
    .disp_tready  (disp_tready),
    .disp_tdata   (mutated_disp_tdata),
    .disp_tuser   (mutated_disp_tuser),
    .disp_tlast   (mutated_disp_tlast),
    .hist_tvalid  (mutated_hist_tvalid),
    .hist_tready  (hist_tready),
    .hist_tdata   (mutated_hist_tdata),
    .hist_tuser   (mutated_hist_tuser),
    .hist_tlast   (mutated_hist_tlast),
    .busy         (mutated_busy)
  );

  // OUTPUTS
  always_comb begin
    disp_equal: assert ({mutated_disp_tvalid, mutated_disp_tdata, mutated_disp_tuser, mutated_disp_tlast}
                        == {original_disp_tvalid, original_disp_tdata, original_disp_tuser, original_disp_tlast});
    hist_equal: assert ({mutated_hist_tvalid, mutated_hist_tdata, mutated_hist_tuser, mutated_hist_tlast}
                        == {original_hist_tvalid, original_hist_tdata, original_hist_tuser, original_hist_tlast});
    advance_equal: assert (mutated_advance == original_advance && mutated_advance_next == original_advance_next);
    busy_equal: assert (mutated_busy == original_busy);
  end

  // INVARIANTS
  // Only valid beats are written into the FIFO entries.
  always_comb begin
    output_equal: assert (`SAME(entry_first) && `SAME(entry_last)
                          && `SAME(entry_display) && `SAME(entry_history)
                          && `SAME(write_pointer) && `SAME(read_pointer)
                          && `SAME(count) && `SAME(advance)
                          && `SAME(display_valid) && `SAME(display_sent)
                          && `SAME(display_first) && `SAME(display_last)
                          && `SAME(display_data) && `SAME(history_valid)
                          && `SAME(history_sent) && `SAME(history_first)
                          && `SAME(history_last) && `SAME(history_data));
  end

  `undef SAME

endmodule
