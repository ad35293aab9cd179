# Bridge clock targets out of context, a third above the running clocks
ctx.addClock("usb_clkout", 80)
ctx.addClock("core_clk", 100)
