007 Congestion estimate before the clock tree
=============================================

A global route of the trial repair (adjustment 0.3 on Metal2 to Metal5, clock
nets not yet buffered; not a flow stage) puts 3.9% of the die above what
detailed routing can fill, at most 199% near (864, 130) um, the west end of
the INV channel. Overall usage is 36%. The crowded areas are the bank
channels' east ends, the strip between the bank stack and the lane region,
both ends of the INV channel, and the vertical layers over the stack. This is
the bank-to-lane crossbar that the plan names as the main routing risk, and
the south-west corner's nets to the rest of the die, which pass between the
stack and INV. Most of what remains over the stack is repair buffers that the
placement estimate puts in the wrong channel. It must be settled at global
routing after the clock tree, before detailed routing starts.
