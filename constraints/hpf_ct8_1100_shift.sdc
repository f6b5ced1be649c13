# speed grade 1.1 GHz of the eight-bank derivative: the shift constraints of release 1.2 at a core period of 909 ps
set core_period 909
source constraints/hpf_shift_1_2.sdc
