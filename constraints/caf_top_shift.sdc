# SCAN SHIFT MODE
set clk_period 40.0
set hclk_period 40.0
set clk_setup_uncertainty 1.2
set hclk_setup_uncertainty 1.2
set scan_enable 1
source constraints/caf_top_common.sdc
