# speed grade 1.1 GHz of the eight-bank derivative: the functional constraints at a core period of 909 ps
set core_period 909
source constraints/hpf_func.sdc
