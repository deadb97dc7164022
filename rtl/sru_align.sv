// Pair select and rotation of two tile rows into the nine-pixel warp window.
module sru_align #(
  parameter  int LANES = 4,
  localparam int BEATS = 8 / LANES,
  localparam int BEAT_BITS = (BEATS > 1) ? $clog2(BEATS) : 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 history_enable,
  input  logic                 history_enable_next,

  input  logic                 token_emit,
  input  logic [BEAT_BITS-1:0] token_beat,
  input  logic                 token_window,
  input  logic                 token_top_pair,
  input  logic [2:0]           token_offset,
  input  logic [2:0]           token_fraction_x,
  input  logic [2:0]           token_fraction_y,
  input  logic                 token_occluded,
  input  logic [1:0]           token_settings_index,

  input  logic [255:0]         pair0_data,
  input  logic [255:0]         pair1_data,

  output logic [8:0][15:0]     window_top,
  output logic [8:0][15:0]     window_bottom,
  output logic [2:0]           window_fraction_x,
  output logic [2:0]           window_fraction_y,
  output logic                 window_occluded,
  output logic [1:0]           window_settings_index,
  output logic                 beat_valid,
  output logic [BEAT_BITS-1:0] beat_index,

  output logic                 busy
);

  logic history_clk;
  logic window_clk;
  logic window_load;

  sru_clock_gate history_gate (
    .clk         (clk),
    .enable      (history_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // TOKEN AT THE CAPTURE
  logic                 emit3;
  logic                 window3;
  logic [BEAT_BITS-1:0] beat3;
  logic [2:0]           fraction_x3;
  logic [2:0]           fraction_y3;
  logic                 occluded3;
  logic [1:0]           settings_index3;

  always_ff @(posedge history_clk) begin
    if (rst) begin
      emit3   <= 1'b0;
      window3 <= 1'b0;
    end else begin
      emit3   <= token_emit;
      window3 <= token_window;
    end
  end

  always_ff @(posedge history_clk) begin
    beat3           <= token_beat;
    fraction_x3     <= token_fraction_x;
    fraction_y3     <= token_fraction_y;
    occluded3       <= token_occluded;
    settings_index3 <= token_settings_index;
  end

  // ROTATION
  // Each half of each of the nine output pixels has its own copies of the selects: an offset for
  // pair 0, an offset for pair 1 and a pair select. A select net then drives the multiplexers of
  // eight bits of one pair and stays within that group. With one copy per pixel, the alignment
  // network report of runs/signoff_4.rst found a select net of 56 loads that reached one load at
  // 3.1 times its distance. The copies are kept, or synthesis would merge them.
  logic [15:0][15:0] pixels0;
  logic [15:0][15:0] pixels1;
  logic [8:0][15:0]  aligned_top;
  logic [8:0][15:0]  aligned_bottom;

  assign pixels0 = pair0_data;
  assign pixels1 = pair1_data;

  for (genvar k = 0; k < 9; k++) begin : slice
    for (genvar h = 0; h < 2; h++) begin : half
      logic [2:0]  offset0;
      logic [2:0]  offset1;
      logic        top_pair;
      logic [3:0]  position0;
      logic [3:0]  position1;
      logic [15:0] pixel0;
      logic [15:0] pixel1;
      logic [7:0]  rotated0;
      logic [7:0]  rotated1;

      (* keep *)
      always_ff @(posedge history_clk) begin
        offset0  <= token_offset;
        offset1  <= token_offset;
        top_pair <= token_top_pair;
      end

      assign position0 = 4'(k) + {1'b0, offset0};
      assign position1 = 4'(k) + {1'b0, offset1};
      assign pixel0    = pixels0[position0];
      assign pixel1    = pixels1[position1];
      assign rotated0  = pixel0[8*h +: 8];
      assign rotated1  = pixel1[8*h +: 8];

      assign aligned_top[k][8*h +: 8]    = top_pair ? rotated1 : rotated0;
      assign aligned_bottom[k][8*h +: 8] = top_pair ? rotated0 : rotated1;
    end
  end

  // WINDOW
  // The window loads with the pair 1 token of a block and holds for the block's beats.
  always_ff @(posedge clk) begin
    if (rst) begin
      window_load <= 1'b0;
    end else begin
      window_load <= history_enable_next & (history_enable ? token_window : window3);
    end
  end

  sru_clock_gate window_gate (
    .clk         (clk),
    .enable      (window_load | rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_top            <= aligned_top;
    window_bottom         <= aligned_bottom;
    window_fraction_x     <= fraction_x3;
    window_fraction_y     <= fraction_y3;
    window_occluded       <= occluded3;
    window_settings_index <= settings_index3;
  end

  // TOKEN AT THE WINDOW
  always_ff @(posedge history_clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= emit3;
    end
  end

  always_ff @(posedge history_clk) begin
    beat_index <= beat3;
  end

  assign busy = emit3 | beat_valid;

endmodule
