// One line of upscaled current in a 32x46 register file macro.
module sru_sram_line_current #(
  parameter int WIDTH = 40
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
  logic [45:0] macro_read_data;

  // Only the low WIDTH bits of each word are used.
  logic [45-WIDTH:0] unused_read_data;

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
  fakeregfile_32x46 macro (
    .rdata_out (macro_read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .wdata_in  (46'(write_data)),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  (46'({WIDTH{1'b1}})),
    .rclk      (read_clock),
    .wclk      (write_clock)
  );

  assign read_data = macro_read_data[WIDTH-1:0];
  assign unused_read_data = macro_read_data[45:WIDTH];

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
