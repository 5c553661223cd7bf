# ECO ROUTING
# Routes the changed nets in detail and extracts them.
puts "eco: after routing [follow_edits -detailed]"
set ::eco_routed 1
