module dce_run_scan
  import dce_pkg::*;
(
  input  logic [COLUMNS-1:0] bits,
  input  logic [COLUMNS-1:1] link,
  output logic [COLUMNS-1:0] earlier
);

  localparam int LEVELS = $clog2(COLUMNS);

  // segmented prefix or, a run continues while link is set
  logic [LEVELS:0][COLUMNS-1:0] found;
  logic [LEVELS-1:0][COLUMNS-1:0] joined;

  assign found[0] = bits;
  assign joined[0] = {link, 1'b0};

  for (genvar level = 1; level <= LEVELS; level++) begin : gen_level
    localparam int STEP = 1 << (level - 1);
    for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
      if (c >= STEP) begin : gen_combine
        assign found[level][c] = found[level-1][c] | (joined[level-1][c] & found[level-1][c-STEP]);
        if (level < LEVELS) begin : gen_join
          assign joined[level][c] = joined[level-1][c] & joined[level-1][c-STEP];
        end
      end else begin : gen_pass
        assign found[level][c] = found[level-1][c];
        if (level < LEVELS) begin : gen_join
          assign joined[level][c] = 1'b0;
        end
      end
    end
  end

  // exclusive of the column itself
  assign earlier[0] = 1'b0;

  for (genvar c = 1; c < COLUMNS; c++) begin : gen_before
    assign earlier[c] = link[c] & found[LEVELS][c-1];
  end

endmodule
