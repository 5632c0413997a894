# clk_core runs from clk_nb
set core_source clk_nb
source constraints/brx_functional.sdc
