// History line with its write gate held open, beside the design's own line on the same inputs.
module history_line_write_gate_harness #(
  parameter bit WRITE_IN_RESET = 1'b0
) (
  input logic        rst,
  input logic        scan_en,
  input logic        read_enable,
  input logic [4:0]  read_address,
  input logic        write_enable,
  input logic [4:0]  write_address,
  input logic [63:0] write_data
);

  logic        clk;
  logic        started = 1'b0;
  logic [77:0] inputs;
  logic [77:0] inputs_high;
  logic [63:0] original_read_data;
  logic [63:0] mutated_read_data;

  formal_clock clock (.clk(clk));

  // Inputs change only with the rising edge, as flops on clk drive them in the design.
  assign inputs = {rst, scan_en, read_enable, read_address, write_enable, write_address, write_data};

  always_ff @(negedge clk) inputs_high <= inputs;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (rst);
    if (started && !clk) assume (inputs == inputs_high);
  end

  // ORIGINAL AND MUTANT
  sru_sram_line_history original (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (original_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // The bad-input run lets the mutated line write in reset as well, which a later read must show.
  sru_sram_line_history_mutated mutated (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (mutated_read_data),
    .write_enable  (write_enable | (WRITE_IN_RESET & rst)),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // OUTPUTS
  always_comb begin
    read_data_equal: assert (mutated_read_data == original_read_data);
  end

  // INVARIANTS
  always_comb begin
    read_gate_equal: assert (mutated.read_gate.gate.enable_latch == original.read_gate.gate.enable_latch);
  end

  for (genvar word = 0; word < 32; word++) begin : memory_word
    always_comb begin
      memory_equal: assert (mutated.macro.memory[word] == original.macro.memory[word]);
    end
  end

endmodule
