# After detailed routing

# finish_route mends the markers that the router's rounds leave, in small windows around each. On the
# layout of this block it took 849 markers to 507 in 8 s, the rest being pins at the notch and places
# where no window found an answer.
set left [finish_route]
puts "finish_route: $left markers left"
