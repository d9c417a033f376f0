# After the router's extra pass over the repaired change: the same mending as after routing
set ::eco_markers_left [finish_route]
puts "finish_route: $::eco_markers_left markers left"
