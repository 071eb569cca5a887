module tsd_decide_walk #(
  parameter int WIDTH = 16,
  parameter int PLANES = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [$clog2(WIDTH)-1:0] start_col,
  input  logic [$clog2(WIDTH)-1:0] start_row,
  input  logic load,
  input  logic [PLANES-1:0][WIDTH-1:0] load_above,
  input  logic [PLANES-1:0][WIDTH-1:0] load_left,
  input  logic [1:0] size,
  input  logic [$clog2(WIDTH)-1:0] first_col,
  input  logic [$clog2(WIDTH)-1:0] last_col,
  input  logic [$clog2(WIDTH)-1:0] first_row,
  input  logic [$clog2(WIDTH)-1:0] last_row,
  input  logic result_valid,
  input  tsd_pkg::lane_res_t result,
  output logic [PLANES-1:0][WIDTH-1:0] above,
  output logic [PLANES-1:0][WIDTH-1:0] left,
  output logic last,
  output logic pending,
  output logic [20:0] term
);

  localparam int POSITION_W = $clog2(WIDTH);

  // positions covered by a transform block of size t; blocks follow the partition tree, so the
  // block's position is a multiple of its size
  function automatic logic [WIDTH-1:0] reach(input logic [POSITION_W-1:0] position, input logic [1:0] t);
    for (int i = 0; i < WIDTH; i++) begin
      reach[i] = 1'b1;
      for (int j = 0; j < POSITION_W; j++) begin
        if (j >= int'(t) && position[j] != i[j]) begin
          reach[i] = 1'b0;
        end
      end
    end
  endfunction

  logic [POSITION_W-1:0] col;
  logic [POSITION_W-1:0] row;
  logic [POSITION_W-1:0] low_bits;
  logic [POSITION_W-1:0] step;
  logic [WIDTH-1:0] col_mask;
  logic [WIDTH-1:0] row_mask;
  logic plane;
  logic plane_sel;
  logic [WIDTH-1:0] above_now;
  logic [WIDTH-1:0] left_now;
  logic near_above;
  logic near_left;
  logic [9:0] band0;
  logic row_end;
  logic block_end;
  logic term_valid_q;
  logic [9:0] band0_q;
  logic [19:0] rest_q;

  // band-0 context
  always_comb begin
    low_bits = POSITION_W'((1 << size) - 1);
    step = POSITION_W'(1 << size);
    col_mask = reach(col, size);
    row_mask = reach(row, size);
    plane_sel = (PLANES > 1) ? plane : 1'b0;
    above_now = above[plane_sel];
    left_now = left[plane_sel];
    near_above = |(above_now & col_mask);
    near_left = |(left_now & row_mask);
    case ({near_above, near_left})
      2'b00: band0 = result.band0[0];
      2'b11: band0 = result.band0[2];
      default: band0 = result.band0[1];
    endcase
    row_end = (col | low_bits) == last_col;
    block_end = row_end && (row | low_bits) == last_row;
  end

  assign last = result_valid && block_end && (PLANES == 1 || plane);

  // nonzero flags, the candidate's own copy while its block is walked
  always_ff @(posedge clk) begin
    if (load) begin
      above <= load_above;
      left <= load_left;
    end else if (result_valid) begin
      above[plane_sel] <= result.nz ? above_now | col_mask : above_now & ~col_mask;
      left[plane_sel] <= result.nz ? left_now | row_mask : left_now & ~row_mask;
    end
  end

  // position in the block
  always_ff @(posedge clk) begin
    if (start) begin
      col <= start_col;
      row <= start_row;
      plane <= 1'b0;
    end else if (result_valid) begin
      if (!row_end) begin
        col <= col + step;
      end else begin
        col <= first_col;
        if (block_end) begin
          row <= first_row;
          plane <= !plane;
        end else begin
          row <= row + step;
        end
      end
    end
  end

  // rate term, zero when idle. The band-0 cost is chosen in one cycle and added in the next, so that the
  // adder stays off the wires from the result streams.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid_q <= 1'b0;
      pending <= 1'b0;
    end else begin
      term_valid_q <= result_valid;
      pending <= result_valid || term_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    band0_q <= result_valid ? band0 : '0;
    rest_q <= result_valid ? result.rest : '0;
    term <= {11'b0, band0_q} + {1'b0, rest_q};
  end

endmodule
