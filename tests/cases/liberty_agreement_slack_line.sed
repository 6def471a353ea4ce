# The flat slack file loses the slack of its first port line
0,/^[^#].* setup /s/ setup [-0-9.]*$/ setup/
