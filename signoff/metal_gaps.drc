# The project's own DRC deck: gaps between M2 shapes and between M3 shapes,
# over the whole die. Sign-off runs it on each level's GDS (decks.own), and
# its items are own/metal_gaps/RULE.
#
# Why it is needed: sign-off's ASAP7 deck measures the M1 to M3 spacing rules
# with a filter on edge length. Its S.1 (18 nm) drops every marker that
# touches an edge under 36 nm, and its S.2 to S.5 drop those that touch
# an edge of another length class, so a gap at a wire's end, a via's landing
# or any other short edge is never reported, however small. Sign-off also
# reads only a fifth of the windows of a die as large as the top's. This
# deck measures those gaps, without the filter, on every window.
#
# What it measures, on M2 and M3 (drawn and pin shapes together):
# - S.1: two edges of any length closer than 18 nm, corners included. Every
#   M2 and M3 spacing rule of the kit asks 18 nm or more, so such a gap
#   breaks one of them whichever edges it lies between.
# - S.3 and S.4-5: two line ends facing each other, closer than 27 nm when
#   either is 24 to 36 nm long, and 31 nm when both are shorter. The
#   router's technology LEF asks 31 nm between line ends.
# What it leaves out:
# - the 25 nm that the kit's S.2 asks between a line end and an edge longer
#   than 36 nm. The router's technology LEF asks 18 nm there, and the bank of
#   run f11, which the router finished with no violation, has 1,175 such M3
#   gaps under 25 nm.
# - M1, which holds the cells' own drawing: sign-off counts M1.S.2, M1.S.4-5
#   and M1.S.6 among the rules that stock blocks break. Signal routing
#   starts at M2.
# - M4 to M7, whose spacing rules in sign-off's deck have no such filter. No
#   level uses metal above M7.

source($input, $top_cell)
report("M2 and M3 gaps over the whole die", $report)
deep

# Edge classes as in the kit's rules: a line end is under 36 nm long, a short
# one under 24 nm.
[["M2", 20], ["M3", 30]].each do |name, number|
  metal = input(number, 0) + input(number, 251)
  metal.space(18.nm, euclidian).output("#{name}.S.1",
    "#{name}.S.1: two #{name} edges of any length closer than 18 nm")
  ends = metal.edges.with_length(0..36.nm)
  ends.space(27.nm, projection).without_length(0..24.nm, both).output("#{name}.S.3",
    "#{name}.S.3: two #{name} line ends facing each other closer than 27 nm, one of them 24 nm long or more")
  ends.space(31.nm, projection).with_length(0..24.nm, both).output("#{name}.S.4-5",
    "#{name}.S.4-5: two #{name} line ends under 24 nm facing each other closer than 31 nm")
end
