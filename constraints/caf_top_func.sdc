# FUNCTIONAL MODE
set clk_period 7.5
set hclk_period 20.0
set clk_setup_uncertainty 0.225
set hclk_setup_uncertainty 0.6
set scan_enable 0
source constraints/caf_top_common.sdc
