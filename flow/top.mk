# top: clock tree, routing and GDS
