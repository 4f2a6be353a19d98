# Writes the metal gap deck's bad input: klayout -b -r make_case.rb -rd output=FILE
# Each planted gap is named in the comment above it; one pair sits exactly at
# the 18 nm limit and must not be reported.
layout = RBA::Layout.new
layout.dbu = 0.00025
top = layout.create_cell("gaps_bad")
m2, m3 = layout.layer(20, 0), layout.layer(30, 0)
nm = 4 # database units in a nanometre
box = lambda { |layer, left, bottom, right, top_edge| top.shapes(layer).insert(RBA::Box.new(left * nm, bottom * nm, right * nm, top_edge * nm)) }
# M2, a wire
box.call(m2, 0, 0, 1000, 18)
# M2.S.1: the 18 nm end of a stub 16 nm above the wire's side
box.call(m2, 200, 34, 218, 134)
# no fault: a wire exactly 18 nm above the first
box.call(m2, 400, 36, 1000, 54)
# M3.S.1: two wires 13 nm apart along their sides
box.call(m3, 100, 2000, 118, 2300)
box.call(m3, 131, 2000, 149, 2300)
# M3.S.4-5: two 18 nm line ends 24 nm apart
box.call(m3, 0, 2000, 18, 2100)
box.call(m3, 0, 2124, 18, 2224)
# M3.S.3: two 28 nm line ends 22 nm apart
box.call(m3, 300, 2000, 328, 2100)
box.call(m3, 300, 2122, 328, 2222)
layout.write($output)
