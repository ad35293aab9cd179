# Bridge clock targets out of context, a third above the running clocks
import os

ctx.addClock("usb_clkout", 80)
ctx.addClock("core_clk", float(os.environ.get("BRIDGE_CORE_MHZ", "100")))
