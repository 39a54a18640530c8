set prediction(place) 20
set prediction(cts) 10
set prediction(global_route) 5
set prediction(route) 0
set prediction(final) 0
