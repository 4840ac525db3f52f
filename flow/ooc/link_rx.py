# Link receive side clocks
ctx.addClock("clk_link", 165)
ctx.addClock("clk_dp", 110)
