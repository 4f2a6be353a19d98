# four-state simulation from X, with no two-state start
simulate_rtl = poppy sim --threads $(THREADS) -f $(1) --top $(2)
simulate_netlist = poppy sim --threads $(THREADS) -nospecify -f $(1) --top $(2)

# laypnr runs the same OpenSTA script on the flat cache in about 3 s, against 30 s in sta
FLAT_TIMER = laypnr -no_init -threads 1 -exit

# the same session reads the final layouts for the floorplan script
OUTLINE_READER = $(FLAT_TIMER)
