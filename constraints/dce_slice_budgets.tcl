# slice port budgets, in ps, counted from the mean clock arrival at the slice's port registers
# Frozen. Changed once from the initial budgets (300 ps at the station ports, 550 ps at the beam
# outputs) by the first flat timing of the routed chip with extracted parasitics (run r09, mode
# func at SS): each budget is the largest time that the top took at that port group in any of
# the eight placed instances, plus 25 ps, rounded up to 10 ps. The top took up to 355 ps at in_,
# 392 ps at fm_rdata and 552 ps at out_, more than their initial budgets, and less than them at
# the other groups. The scan ports are not sampled in func and keep the station budget.
set slice_budget [dict create \
  in 390 \
  fm_input 290 \
  ctl 280 \
  rst_n 180 \
  stat 210 \
  fm_rdata 420 \
  fm_rvalid 320 \
  out 580 \
  scan 300]
