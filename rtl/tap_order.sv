module tap_order (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      slot_valid,
  input  logic            slot_lane,
  input  logic            slot_first,
  input  logic            slot_last,
  input  logic [1:0][15:0] lane_pixel,
  output logic [1:0]      res_valid,
  output logic [15:0]     res_data0,
  output logic [15:0]     res_data1,
  output logic [10:0]     res_column,
  output logic            res_first,
  output logic            res_last,
  output logic            lane_active,
  output logic            pending
);

  // stages 3 to 8 of the lanes
  localparam int DEPTH = 6;

  logic [DEPTH-1:0][1:0] valid_stage;
  logic [DEPTH-1:0]      lane_stage;
  logic [DEPTH-1:0]      first_stage;
  logic [DEPTH-1:0]      last_stage;
  logic [10:0]           column_next;
  logic [10:0]           column_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      lane_stage <= '0;
      first_stage <= '0;
      last_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[DEPTH-2:0], slot_valid};
      lane_stage <= {lane_stage[DEPTH-2:0], slot_lane};
      first_stage <= {first_stage[DEPTH-2:0], slot_first};
      last_stage <= {last_stage[DEPTH-2:0], slot_last};
    end
  end

  // column count, restarted by the first output of a line
  assign column_base = first_stage[DEPTH-2] ? 11'd0 : column_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_next <= '0;
      res_column <= '0;
    end else if (valid_stage[DEPTH-2][0]) begin
      res_column <= column_base;
      column_next <= column_base + 11'(valid_stage[DEPTH-2][1]) + 11'd1;
    end
  end

  // slot 0 takes the lower column from either lane
  assign res_data0 = lane_stage[DEPTH-1] ? lane_pixel[1] : lane_pixel[0];
  assign res_data1 = lane_stage[DEPTH-1] ? lane_pixel[0] : lane_pixel[1];
  assign res_valid = valid_stage[DEPTH-1];
  assign res_first = first_stage[DEPTH-1];
  assign res_last = last_stage[DEPTH-1];

  assign lane_active = (|slot_valid) | (|valid_stage[DEPTH-2:0]);
  assign pending = lane_active | (|valid_stage[DEPTH-1]);

endmodule
