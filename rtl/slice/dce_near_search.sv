module dce_near_search
  import dce_pkg::*;
(
  input  logic                                  clk,
  input  logic [SLOT_BITS-1:0]                  lookup_pixels,
  input  logic [COLUMNS-1:0]                    lookup_mask,
  output logic [COLUMNS-1:0]                    near_found,
  output logic [COLUMNS-1:0][COLUMN_BITS-1:0]   near_target
);

  // distances up to 2^LEVELS - 1, which covers W
  localparam int LEVELS = $clog2(W + 1);

  logic [COLUMNS-1:0]                               usable;
  logic [LEVELS:0][COLUMNS-1:0]                     left_found;
  logic [LEVELS:0][COLUMNS-1:0]                     right_found;
  logic [LEVELS:0][COLUMNS-1:0][LEVELS-1:0]         left_distance;
  logic [LEVELS:0][COLUMNS-1:0][LEVELS-1:0]         right_distance;
  logic [COLUMNS-1:0]                               found;
  logic [COLUMNS-1:0][COLUMN_BITS-1:0]              target;

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_usable
    assign usable[c] = !lookup_mask[c] && (lookup_pixels[PIXEL_BITS*c +: PIXEL_BITS] == '0);
  end

  // nearest usable column on each side by distance doubling
  assign left_found[0] = usable;
  assign right_found[0] = usable;
  assign left_distance[0] = '0;
  assign right_distance[0] = '0;

  for (genvar level = 1; level <= LEVELS; level++) begin : gen_level
    localparam int STEP = 1 << (level - 1);
    for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
      if (c >= STEP) begin : gen_left
        assign left_found[level][c] = left_found[level-1][c] | left_found[level-1][c-STEP];
        assign left_distance[level][c] = left_found[level-1][c] ? left_distance[level-1][c] : (left_distance[level-1][c-STEP] | LEVELS'(STEP));
      end else begin : gen_left_edge
        assign left_found[level][c] = left_found[level-1][c];
        assign left_distance[level][c] = left_distance[level-1][c];
      end
      if (c + STEP < COLUMNS) begin : gen_right
        assign right_found[level][c] = right_found[level-1][c] | right_found[level-1][c+STEP];
        assign right_distance[level][c] = right_found[level-1][c] ? right_distance[level-1][c] : (right_distance[level-1][c+STEP] | LEVELS'(STEP));
      end else begin : gen_right_edge
        assign right_found[level][c] = right_found[level-1][c];
        assign right_distance[level][c] = right_distance[level-1][c];
      end
    end
  end

  // window and tie, the lower column wins a tie
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_choose
    logic                   left_near;
    logic                   right_near;
    logic                   take_left;
    logic [COLUMN_BITS-1:0] left_column;
    logic [COLUMN_BITS-1:0] right_column;

    assign left_near = left_found[LEVELS][c] && (left_distance[LEVELS][c] <= LEVELS'(W));
    assign right_near = right_found[LEVELS][c] && (right_distance[LEVELS][c] <= LEVELS'(W));
    assign take_left = left_near && (!right_near || (left_distance[LEVELS][c] <= right_distance[LEVELS][c]));
    assign left_column = COLUMN_BITS'(c) - COLUMN_BITS'(left_distance[LEVELS][c]);
    assign right_column = COLUMN_BITS'(c) + COLUMN_BITS'(right_distance[LEVELS][c]);
    assign found[c] = left_near || right_near;
    assign target[c] = take_left ? left_column : right_column;
  end

  always_ff @(posedge clk) begin
    near_found <= found;
    near_target <= target;
  end

endmodule
