module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
   output GCLK;
   input ENA, SE, CLK;

   reg enable_latch;

   always_latch
      if (!CLK)
         enable_latch = ENA | SE;

   assign GCLK = CLK & enable_latch;

endmodule
