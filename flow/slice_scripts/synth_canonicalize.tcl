# Top register arrays

# Map every unpacked array to flip-flops, one register per entry, before synthesis. The slang front end reads
# these arrays as memories, and the memory passes of synthesis widen an array written in full each cycle into a few
# long words (the prefetcher's expect_line into two words of 240 bits), so its flops get the names of other entries
# and the check against the RTL pairs the wrong ones.
yosys proc
memory_collect
memory_map
opt_clean

# Keep the partition resets apart
# The reset block registers the core reset once for each partition. Their inputs are equal, so synthesis would merge
# the five flops into one, and the check against the RTL then misses four of them. Split into single bits and kept,
# they stay one flop per partition.
simplemap {msc_top_reset*/t:$dff}
setattr -set keep 1 {msc_top_reset*/t:$_DFF_P_}
yosys select -assert-min 5 {msc_top_reset*/a:keep}
