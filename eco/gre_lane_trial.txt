# Two spare inverters in series between the divider's held operand bit 34 and its two loads, which keeps the
# function. Its paths had 6.28 ns of setup slack at the slow corner in route-19's lane.
inverter_pair u_divider.held\[34\]
