# Functional mode of the 100 MHz grade: the 78 MHz grade's constraints with clk at 10.0 ns. Port
# budgets, uncertainty, derates and limits stay as they are.
set clk_period_ns 10.0
source constraints/func.sdc
