// One line of warped history in a 64x64 register file macro, lower 32 words used.
module sru_sram_line_history #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             read_enable,
  input  logic [4:0]       read_address,
  output logic [WIDTH-1:0] read_data,
  input  logic             write_enable,
  input  logic [4:0]       write_address,
  input  logic [WIDTH-1:0] write_data
);

  logic        read_clock;
  logic        write_clock;
  logic [63:0] macro_read_data;

  // PORT CLOCKS
  sru_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  sru_clock_gate write_gate (
    .clk         (clk),
    .enable      (write_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  // MACRO
  fakeregfile_64x64 macro (
    .rdata_out (macro_read_data),
    .raddr_in  ({1'b0, read_address}),
    .ren_in    (read_enable),
    .wdata_in  (64'(write_data)),
    .waddr_in  ({1'b0, write_address}),
    .wen_in    (write_enable),
    .wmask_in  (64'({WIDTH{1'b1}})),
    .rclk      (read_clock),
    .wclk      (write_clock)
  );

  assign read_data = macro_read_data[WIDTH-1:0];

  // RULE CHECKS
`ifndef SYNTHESIS
  // Regfile write clock only at a write
  always @(posedge write_clock) begin
    if (!rst & !scan_en) begin
      write_clock_at_write: assert (write_enable)
        else $error("regfile write clock pulsed at an edge without a write");
    end
  end

  // Clock gates open in reset
  always @(posedge clk) begin
    if (rst) begin
      port_gates_open_in_reset: assert (read_gate.enable & write_gate.enable)
        else $error("regfile port clock gate closed during a reset");
    end
  end
`endif

endmodule
