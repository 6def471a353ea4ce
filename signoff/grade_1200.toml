# Speed grade 1.20 GHz

name = "$base-1200"

[[mode]]
name = "func"
sdc = ["constraints/zrop_func.sdc"]
vars = { CORE_PERIOD = "833" }

# The bench runs core_clk at the period that it is given first
[power]
workload = "test=workload,seed=1 +period_ns=0.833"

# The locked period of core_clk is a longest period, which a grade constraint at 900 ps would meet
[[goal]]
figure = "period_core_clk_ns"
max = 0.833

# Energy per cycle at the workload run
# The faster grade may not spend more energy per cycle than the 1.06 GHz grade's goal allows,
# 43.0 mW at 0.943 ns. The 3.5 pJ between that and the 36.96 pJ of release 2.0 pay for the
# leakage of faster cells and for added registers.
[[goal]]
figure = "energy_per_cycle_pj"
value = "power_mw * period_ns"
max = 40.5
