# coverage exclusions and extra benches of ers_stop

# the tile alone, with both ring ports driven by the bench: configuration in either direction, unicast
# routing, the stop's own broadcasts, the starvation limit and the token
[[extra_bench]]
top = "ers_stop_tb"
files = ["tb/ers_stop_tb.sv"]
plusargs = ["+stop=0", "+stop=3", "+stop=4", "+stop=7"]
