# Top register arrays

# Map every unpacked array to flip-flops, one register per entry, before synthesis. The slang front end reads
# these arrays as memories, and the memory passes of synthesis widen an array written in full each cycle into a few
# long words (the prefetcher's expect_line into two words of 240 bits), so its flops get the names of other entries
# and the check against the RTL pairs the wrong ones.
yosys proc
memory_collect
memory_map
opt_clean
