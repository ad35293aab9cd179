rtl/pkg/cgnat_pkg.sv
rtl/common/ddr_in.sv
rtl/common/ddr_out.sv
rtl/top/core_pll.sv
