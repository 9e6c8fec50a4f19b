# compact outline of at most 4.5 mm2, at a width of 1.2 times the height: with release 1.9's correlator 63% of the core
# is standard cells, taps and macros at placement (63.2% in c44)
export DIE_AREA = 0 0 2320.70 1933.92
export CORE_AREA = 10.12 10.88 2310.58 1923.04
export FLOORPLAN_UTILIZATION = 63.0

# sram array: west band and channels in um, row gaps from the core bottom up, orientations from the bottom row up;
# the top channel takes the rest, and the channel between records 1 and 2 carries only write port wires; the outer
# channels are held near their minimum, so that the read channels get 78 um
export ARRAY_WEST_BAND = 560.0
export ARRAY_CHANNEL = 60.0
export ARRAY_ROW_GAPS = 20.0 78.0 35.0 78.0
export ARRAY_ORIENTATIONS = R0 MX R0 MX
export ARRAY_BLOCKED_CHANNELS = 2
export ARRAY_MIN_CHANNEL = 29.0
# a pinned sram edge facing the core boundary: the keep-out and two rows (flow/README.rst, section SRAM array)
export ARRAY_MIN_OUTER_CHANNEL = 15.44

export PLACE_DENSITY = 0.45

# FRONT keeps its gate on the west tap, at the median of its flops, although about a tenth of them feed the odd banks
# from the east band and draw the middle of its span into the array
export CLOCK_WEST_REGIONS = front

# CSR's gate lies 842 um from the west tap; a chain there takes two inverters for the polarity and puts CSR 0.2 ns
# behind the other gates, which the balance then hands to every region, so it hangs on the tap within a pitch
export CLOCK_WEST_HANG = 1.0

# global routing capacity taken off met1 to met4
export ROUTING_ADJUSTMENTS = 0.1 0.1 0.1 0.1

# the west tap lies just short of a pitch from the root, so its chain has no inverter and each west region had one
# for the polarity; an inverter at the tap drives the three west gates instead (run c39)
export CLOCK_TAP_INVERTERS = west

# the balance puts BANK3's capture flops at 3.48 ns, so its read clock pin may end by 3.55 ns, 50 ps inside the
# insertion limit, where 3.5 ns left no buffer that fits (run c43)
export CLOCK_ECO_READ_INSERTION = 3.55
