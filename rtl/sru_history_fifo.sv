// Run-ahead FIFO of warped history beats, in flops, with the head beat in its own register.
module sru_history_fifo #(
  parameter int WIDTH = 66,
  parameter int DEPTH = 12
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,

  output logic [3:0]       count
);

  // The head register holds one of the DEPTH beats, so the storage needs one entry less. A beat
  // always enters the storage and reaches the head one cycle later, so that the consumer sees
  // the head straight from a flop.
  localparam int STORAGE = DEPTH - 1;

  logic [STORAGE-1:0] write_select;
  logic [3:0]         read_pointer;
  logic [3:0]         stored;
  logic               take;
  logic               head_load;
  logic               head_clk;

  assign take      = pop & head_valid;
  assign head_load = (take | ~head_valid) & (stored != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= STORAGE'(1);
      read_pointer <= '0;
      stored       <= '0;
      count        <= '0;
      head_valid   <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[STORAGE-2:0], write_select[STORAGE-1]};
      end
      if (head_load) begin
        read_pointer <= (read_pointer == 4'(STORAGE - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      stored     <= stored + {3'd0, push} - {3'd0, head_load};
      count      <= count + {3'd0, push} - {3'd0, take};
      head_valid <= head_load | (head_valid & ~take);
    end
  end

  // STORAGE
  logic [WIDTH-1:0] entries [STORAGE];

  for (genvar e = 0; e < STORAGE; e++) begin : entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    sru_clock_gate gate (
      .clk         (clk),
      .enable      ((push & write_select[e]) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entries[e] = data;
  end

  // HEAD
  sru_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= entries[read_pointer];
  end

  // RULE CHECKS
`ifndef SYNTHESIS
  // Clock gates open in reset
  always @(posedge clk) begin
    if (rst) begin
      head_gate_open_in_reset: assert (head_gate.enable)
        else $error("FIFO head clock gate closed during a reset");
    end
  end

  for (genvar e = 0; e < STORAGE; e++) begin : entry_check
    always @(posedge clk) begin
      if (rst) begin
        entry_gate_open_in_reset: assert (entry[e].gate.enable)
          else $error("FIFO entry %0d clock gate closed during a reset", e);
      end
    end
  end
`endif

endmodule
