Metastability of ${cell}: clock to QN against the ${event} offset at ${corner}
* filled in by scripts/metastability.py, one run for each offset

.include ${cells}
.include ${models}
.temp ${temperature}
.options method=gear reltol=${reltol}

* supplies
vvdd vdd 0 ${supply}
vvss vss 0 0

* clock: a capture of the old value, then the edge under test at ${edge}
vclk clk 0 pwl(${clock_wave})

* data or reset release, its midpoint ${offset} ahead of the clock midpoint
vin in 0 pwl(${input_wave})

* cell and its load
${instance}
cload qn 0 ${load}

.tran ${step} ${stop} 0 ${max_step}

.control
run
meas tran clock_to_q trig v(clk) val=${half} td=${window} rise=1 targ v(qn) val=${half} td=${window} cross=LAST
meas tran qn_final find v(qn) at=${final}
.endc

.end
