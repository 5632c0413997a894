# clk_core runs from clk_wb
set core_source clk_wb
source constraints/brx_functional.sdc
