# METAL FIX SIZE
# The patch rewires 20 nets: the 9 new outputs of the spares it uses, the 9 nets that their inputs join and the 2 tie
# nets that their inputs leave. No other net may be routed again.
[[goal]]
figure = "nets_rerouted"
max = 20
