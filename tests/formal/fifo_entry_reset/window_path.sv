// Current input and line buffer of sru, connected as in sru, up to the window of the compare stage.
module window_path #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        advance,
  input  logic                        advance_next,

  input  logic                        cur_tvalid,
  output logic                        cur_tready,
  input  logic [10*LANES-1:0]         cur_tdata,
  input  logic                        cur_tuser,
  input  logic                        cur_tlast,

  input  logic                        history_valid,
  output logic                        history_pop,
  input  logic [16*LANES-1:0]         history_pixels,
  input  logic [1:0]                  history_settings_index,

  input  logic [2:0][9:0]             entry_rows,

  output logic                        window_valid,
  output logic                        window_first,
  output logic                        window_last,
  output logic                        window_stripe_last,
  output logic [1:0]                  window_index,
  output logic [2:0][LANES+1:0][9:0]  window_current,
  output logic [2:0][LANES+1:0][11:0] window_luma,
  output logic [LANES-1:0][3:0]       window_confidence,

  output logic                        busy
);

  // ITEM
  logic                          item_valid;
  logic [4:0]                    item_column;
  logic                          item_parity;
  logic                          item_write;
  logic                          item_output_row;
  logic                          item_top_clamp;
  logic                          item_flush;
  logic [1:0]                    item_index;
  logic [10*LANES-1:0]           item_current;
  logic [16*LANES-1:0]           item_history;

  logic                          input_busy;
  logic                          line_busy;

  // Scan enable is held at 0, as in functional mode.
  sru_current_input #(
    .LANES (LANES)
  ) current_input (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (1'b0),
    .advance                (advance),
    .cur_tvalid             (cur_tvalid),
    .cur_tready             (cur_tready),
    .cur_tdata              (cur_tdata),
    .cur_tuser              (cur_tuser),
    .cur_tlast              (cur_tlast),
    .history_valid          (history_valid),
    .history_pop            (history_pop),
    .history_pixels         (history_pixels),
    .history_settings_index (history_settings_index),
    .entry_rows             (entry_rows),
    .item_valid             (item_valid),
    .item_column            (item_column),
    .item_parity            (item_parity),
    .item_write             (item_write),
    .item_output_row        (item_output_row),
    .item_top_clamp         (item_top_clamp),
    .item_flush             (item_flush),
    .item_index             (item_index),
    .item_current           (item_current),
    .item_history           (item_history),
    .busy                   (input_busy)
  );

  sru_line_buffer #(
    .LANES (LANES)
  ) line_buffer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .advance            (advance),
    .advance_next       (advance_next),
    .item_valid         (item_valid),
    .item_column        (item_column),
    .item_parity        (item_parity),
    .item_write         (item_write),
    .item_output_row    (item_output_row),
    .item_top_clamp     (item_top_clamp),
    .item_flush         (item_flush),
    .item_index         (item_index),
    .item_current       (item_current),
    .item_history       (item_history),
    .window_valid       (window_valid),
    .window_first       (window_first),
    .window_last        (window_last),
    .window_stripe_last (window_stripe_last),
    .window_index       (window_index),
    .window_current     (window_current),
    .window_luma        (window_luma),
    .window_confidence  (window_confidence),
    .busy               (line_busy)
  );

  assign busy = input_busy | line_busy;

endmodule
