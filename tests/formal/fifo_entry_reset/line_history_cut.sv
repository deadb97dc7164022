// Line macro of warped history cut to free read data, which the harness holds equal in both copies.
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

  logic [63:0] free_data;

  free_word source (.word(free_data));

  assign read_data = free_data[WIDTH-1:0];

endmodule
