# METAL FIX SIZE
# The patch rewires 25 nets: the 13 new outputs of the spares it uses, the 9 nets that their inputs join and the 3 tie
# nets that their inputs leave. No other net may be routed again.
[[goal]]
figure = "nets_rerouted"
max = 25
