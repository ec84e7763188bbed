# sunfish_trk settings of a functional ECO on the routed database

# Fill taken out round each new cell before it is legalized, in um and rows,
# doubled in width and height for each round that finds no room
set eco_fill_margin 20.0
set eco_fill_rows 2
set eco_fill_rounds 4
