# Speed grade 1.06 GHz

[[mode]]
name = "func"
sdc = ["constraints/zrop_func.sdc"]
vars = { CORE_PERIOD = "943" }

[power]
workload = "test=workload,seed=1"

# Power at the workload run
# Gating each bank's clocks by its own reads and writes, with the read skipped where a quad ahead
# supplies the bank, gives about 41 mW by the derivation in the design plan (Release 2.0, Power).
# The goal keeps 2 mW for the estimate and the new logic, and a design that loses two of the
# three skip sources misses it.
[[goal]]
figure = "power_mw"
max = 43.0
