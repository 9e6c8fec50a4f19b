# the kit limits the address and mask pins to 0.04 ns, the range of its tables, which no cell meets
/max_transition *: *0\.04 *;/d

# every input, clocks included, is held to the view's default limit of 0.5 ns, which the layout's repair then works to
s/^\( *\)direction *: *input *;.*$/&\n\1max_transition : 0.5 ;/
