module peak_finder #(
  parameter int LANES = 1
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   surface_valid,
  input  logic [4:0]             surface_row,
  input  logic [4:0]             surface_pos,
  input  logic [LANES-1:0][15:0] surface_re,

  output logic                   neighbour_read,
  output logic [4:0]             neighbour_x,
  output logic [4:0]             neighbour_y,
  input  logic [15:0]            neighbour_value,

  output logic                   peak_valid,
  output logic [4:0]             peak_x,
  output logic [4:0]             peak_y,
  output logic signed [15:0]     peak_value,

  output logic                   carry_valid,
  output logic signed [1:0]      carry_x,
  output logic signed [1:0]      carry_y,

  output logic                   result_valid,
  output logic signed [4:0]      offset_x,
  output logic signed [4:0]      offset_y
);

  localparam logic [4:0] LAST_ROW = 5'(32 - LANES);

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // a beats b on a higher value, or an equal value earlier in raster order
  function automatic logic beats(input logic signed [15:0] a_value, input logic [9:0] a_index,
                                 input logic signed [15:0] b_value, input logic [9:0] b_index);
    return a_value > b_value || (a_value == b_value && a_index < b_index);
  endfunction

  // running maximum, comparing two lanes and the maximum side by side
  logic                  surface_first;
  logic                  surface_end;
  logic [LANES-1:0][9:0] lane_index;
  logic [LANES-1:0]      lane_wins;
  logic [9:0]            peak_index;

  assign surface_first = surface_row == 5'd0 && surface_pos == 5'd0;
  assign surface_end = surface_row == LAST_ROW && surface_pos == 5'd31;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      // the row of lane 0 is even when there are two lanes
      lane_index[lane] = {bitrev5(surface_pos), bitrev5(surface_row | 5'(lane))};
    end
    if (LANES == 1) begin
      lane_wins[0] = surface_first || beats(surface_re[0], lane_index[0], peak_value, peak_index);
    end else begin
      logic second_first;
      second_first = beats(surface_re[LANES-1], lane_index[LANES-1], surface_re[0], lane_index[0]);
      lane_wins[0] = !second_first
                     && (surface_first || beats(surface_re[0], lane_index[0], peak_value, peak_index));
      lane_wins[LANES-1] = second_first
                           && (surface_first || beats(surface_re[LANES-1], lane_index[LANES-1], peak_value, peak_index));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      peak_value <= 16'sd0;
      peak_index <= 10'd0;
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= surface_valid && surface_end;
      for (int lane = 0; lane < LANES; lane++) begin
        if (surface_valid && lane_wins[lane]) begin
          peak_value <= surface_re[lane];
          peak_index <= lane_index[lane];
        end
      end
    end
  end

  assign peak_y = peak_index[9:5];
  assign peak_x = peak_index[4:0];

  // neighbour reads: x - 1, x + 1, y - 1, y + 1, each answered two cycles later
  logic       stepping;
  logic [2:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      stepping <= 1'b0;
      step <= 3'd0;
    end else if (peak_valid) begin
      stepping <= 1'b1;
      step <= 3'd1;
    end else if (stepping) begin
      step <= step + 3'd1;
      if (step == 3'd6) begin
        stepping <= 1'b0;
      end
    end
  end

  logic [2:0] read_step;

  assign read_step = peak_valid ? 3'd0 : step;
  assign neighbour_read = peak_valid || (stepping && step <= 3'd3);

  always_comb begin
    neighbour_x = peak_x;
    neighbour_y = peak_y;
    case (read_step)
      3'd0: neighbour_x = peak_x - 5'd1;
      3'd1: neighbour_x = peak_x + 5'd1;
      3'd2: neighbour_y = peak_y - 5'd1;
      default: neighbour_y = peak_y + 5'd1;
    endcase
  end

  // parabola terms per axis
  logic signed [15:0] left_x;
  logic signed [15:0] right_x;
  logic signed [15:0] left_y;
  logic signed [15:0] right_y;
  logic signed [17:0] partial_x;
  logic signed [17:0] partial_y;
  logic signed [16:0] numerator_x;
  logic signed [16:0] numerator_y;
  logic signed [17:0] difference_x;
  logic signed [17:0] difference_y;
  logic        [17:0] denominator_x;
  logic        [17:0] denominator_y;
  logic               divide_start;

  assign difference_x = partial_x - 18'(right_x);
  assign difference_y = partial_y - 18'(right_y);

  always_ff @(posedge clk) begin
    if (stepping) begin
      case (step)
        3'd2: left_x <= neighbour_value;
        3'd3: begin
          right_x <= neighbour_value;
          partial_x <= {peak_value[15], peak_value, 1'b0} - 18'(left_x);
        end
        3'd4: begin
          left_y <= neighbour_value;
          numerator_x <= 17'(right_x) - 17'(left_x);
          denominator_x <= difference_x;
        end
        3'd5: begin
          right_y <= neighbour_value;
          partial_y <= {peak_value[15], peak_value, 1'b0} - 18'(left_y);
        end
        3'd6: begin
          numerator_y <= 17'(right_y) - 17'(left_y);
          denominator_y <= difference_y;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_start <= 1'b0;
    end else begin
      divide_start <= stepping && step == 3'd6;
    end
  end

  logic done_x;
  logic done_y;
  logic carry_valid_x;
  logic carry_valid_y;

  subpixel_divide u_divide_x (
    .clk         (clk),
    .rst         (rst),
    .start       (divide_start),
    .numerator   (numerator_x),
    .denominator (denominator_x),
    .carry_valid (carry_valid_x),
    .carry       (carry_x),
    .done        (done_x),
    .offset      (offset_x)
  );

  subpixel_divide u_divide_y (
    .clk         (clk),
    .rst         (rst),
    .start       (divide_start),
    .numerator   (numerator_y),
    .denominator (denominator_y),
    .carry_valid (carry_valid_y),
    .carry       (carry_y),
    .done        (done_y),
    .offset      (offset_y)
  );

  assign carry_valid = carry_valid_x && carry_valid_y;
  assign result_valid = done_x && done_y;

endmodule
