# Bank select copies

# Keep the copies of the fill buffer's read pointer apart. Their inputs are equal, so synthesis would merge them into
# one flop again, which then selects all 512 bits of the head.
yosys proc
set copies {w:*pointer_copy %ci1 t:$dff t:$sdff t:$dffe t:$sdffe t:$sdffce %u %u %u %u %i}
setattr -set keep 1 {*}$copies
yosys select -assert-count 4 {*}$copies
puts "synth keep copies: 4 read-pointer copies kept"
