# Timebase clocks
ctx.addClock("clk_ts", 330)
ctx.addClock("clk_dac", 165)
ctx.addClock("clk_dp", 110)
