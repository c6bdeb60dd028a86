module dce_crossbar
  import dce_pkg::*;
(
  input  logic [SLOT_BITS-1:0]                grant_pixels,
  input  logic [COLUMNS-1:0][COLUMN_BITS-1:0] grant_target,
  output logic [SLOT_BITS-1:0]                moved_pixels
);

  // a granted pixel is nonzero only at the winner of its target, so an or
  // over the window is exact
  for (genvar j = 0; j < COLUMNS; j++) begin : gen_target
    logic [PIXEL_BITS-1:0][2*W:0] lane;

    for (genvar k = 0; k <= 2*W; k++) begin : gen_window
      if (j - W + k >= 0 && j - W + k < COLUMNS) begin : gen_inside
        logic hit;

        assign hit = (grant_target[j-W+k] == COLUMN_BITS'(j));

        for (genvar b = 0; b < PIXEL_BITS; b++) begin : gen_bit
          assign lane[b][k] = hit & grant_pixels[PIXEL_BITS*(j-W+k) + b];
        end
      end else begin : gen_outside
        for (genvar b = 0; b < PIXEL_BITS; b++) begin : gen_bit
          assign lane[b][k] = 1'b0;
        end
      end
    end

    for (genvar b = 0; b < PIXEL_BITS; b++) begin : gen_bit
      assign moved_pixels[PIXEL_BITS*j + b] = |lane[b];
    end
  end

endmodule
