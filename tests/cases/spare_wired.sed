# moves a spare inverter's input off its tie net and puts its output there in its place
s/( spare_middle_0_inva A )/( spare_middle_0_inva Y )/
