# memories to flops
# Small arrays are mapped here, before synth can widen them, so that each
# word keeps the name it has in the RTL (epoch_count[1] and not epoch_count[0][7:4]).
memory_collect
memory_map

# one flop for every register
# Equal flops are kept apart, because the RTL comparison pairs registers by
# name and finds no partner for a merged copy. Dead flops go first, since
# keep would hold them too.
opt_clean
setattr -set keep 1 {t:$*dff*}
