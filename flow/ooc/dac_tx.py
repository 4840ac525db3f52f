# DAC path clocks
ctx.addClock("clk_dac", 165)
ctx.addClock("clk_dp", 110)
