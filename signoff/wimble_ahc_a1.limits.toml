# METAL FIX SIZE
# The patch rewires 22 nets: the 9 new outputs of the spares it uses, the 9 nets that their inputs join, the 4 tie
# nets that their inputs leave, and no other net may be routed again.
[[goal]]
figure = "nets_rerouted"
max = 22
