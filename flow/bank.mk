# bank: clock tree, routing, views and GDS
