# ECO PLACEMENT
# Places the new and changed cells next to their logic, fillers giving way, and routes them
# globally.
puts "eco: after placement [follow_edits]"
set ::eco_placed 1
