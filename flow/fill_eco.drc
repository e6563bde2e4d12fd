# Density fill of the ECO level: the main level's fill (flow/fill.drc) with
# the keep-out left empty below TopMetal2 and wider Activ squares
#
# klayout -b -r flow/fill_eco.drc -rd input=CHIP.gds -rd output=FILL.gds -rd keepout="X1 Y1 X2 Y2"
#   [-rd poly_bar="Y1 Y2"] [-rd threads=N]
#
# The analog blocks bring their own fill into the keep-out, so no fill shape
# of ours lies there on any layer below TopMetal2, whose mesh crosses it.
# Without the keep-out's fill the chip's Activ density falls from 35.5% to
# 34.5% (AFil.g asks for 35%), so the Activ squares are 4.4 um wide in
# place of 3.8, 0.6 um apart (AFil.b asks for 0.42).

source($input)
target($output, source.cell_name)
tiles(250.um)
tile_borders(20.um)
threads(($threads || "4").to_i)

def layer(number)
  input(number, 0)
end

def filler(number)
  input(number, 22)
end

def no_fill(number)
  input(number, 23) + input(number, 24)
end

trans = input(26, 0)
no_metal_fill = input(160, 0)
activ = layer(1)
gate_poly = layer(5)
contact = layer(6)
nwell = layer(31)
pwell_block = input(46, 21)

# Inside the seal ring, or 80 um inside the outline when there is none. The
# ring's hole is taken from the whole layout, since a tile sees only pieces
# of the ring and no hole.
area = polygon_layer
seal_layer = source.layout.find_layer(39, 0)
seal = seal_layer ? RBA::Region::new(source.cell_obj.begin_shapes_rec(seal_layer)) : RBA::Region::new
if seal.is_empty?
  area.insert(source.cell_obj.dbbox.enlarged(-80.0, -80.0))
else
  seal.holes.each { |hole| area.insert(hole.to_dtype(source.layout.dbu)) }
end

keepout_box = polygon_layer
keepout_box.insert(RBA::DBox::new(*$keepout.split.map(&:to_f)))
raise "keepout needs four coordinates" if $keepout.split.size != 4

# Fill that takes its own origin in each gap stays 400 um inside the area's
# box, clear of the ring's chamfered corners: along their 45 degree edges
# the origins fell off the 5 nm grid (route10: 2,248 Metal3 fill squares in
# the four corners, metal3_filler_Offgrid)
grid_area = polygon_layer
grid_area.insert(area.bbox.enlarged(-400.0, -400.0))

# Ring of a layer's edges, both sides
def edge_band(layer, distance)
  layer.sized(distance) - layer.sized(-distance)
end

# Activ and GatPoly: no device layer may lie over a cell, so every cell's
# outline keeps them out too
# (the seal ring is a cell too, around everything, and is left out)
outlines = polygon_layer
source.cell_obj.each_inst do |instance|
  next if seal_layer && !instance.cell.bbox_per_layer(seal_layer).empty?
  outlines.insert(instance.dbbox)
end

activ_keepout = keepout_box + outlines.sized(1.1.um) + gate_poly.sized(1.1.um) + contact.sized(1.1.um) + activ.sized(0.42.um) +
  trans.sized(1.0.um) + edge_band(nwell, 1.0.um) + edge_band(pwell_block, 1.5.um) + no_fill(1)
# GatPoly bars reach their cell's edge, so the keepout is 0.1 um over the
# rules' 1.1 um to stay off markers at the exact limit
poly_keepout = keepout_box + activ.sized(1.2.um) + gate_poly.sized(1.2.um) + contact.sized(1.2.um) +
  input(14, 0).sized(1.2.um) + input(7, 21).sized(1.2.um) + input(28, 0).sized(1.2.um) +
  trans.sized(1.2.um) + edge_band(nwell, 1.2.um) + no_fill(5)
front_keepout = activ_keepout + poly_keepout

# Activ and GatPoly share one 5 um cell, as the kit's own filler lays them
# over each other: a 4.4 x 3.8 um Activ square, a 1.4 um GatPoly bar across
# it with 0.3 um of end cap (GFil.j asks for 0.18), and a 0.8 um bar in the
# gap to the next row. Bars of neighbouring cells join into stripes. The
# former 3.4 um squares, with bars only where no square fit, left route7 at
# 33.8% Activ and 9.8% GatPoly (AFil.g and GFil.g ask for 35% and 15%).
# Where no cell fits, plain bars go 1.1 um clear of the placed cells.
# The compact level's die gives the keep-out and the pad ring a larger
# share, which left its GatPoly at 14.26% (compact3), so it asks for a wider
# bar over the square (poly_bar, 1.1 to 3.1 um: 0.9 um of Activ either side,
# 1.1 um to the next bar, where GFil.c asks for 0.8).
poly_bar = ($poly_bar || "1.4 2.8").split.map(&:to_f)
raise "poly_bar needs two coordinates" if poly_bar.size != 2
front_cell = fill_pattern("front_fill").
  shape(1, 22, box(0.3, 0.2, 4.7, 4.0)).
  shape(5, 22, box(0.0, poly_bar[0], 5.0, poly_bar[1])).
  shape(5, 22, box(0.0, 4.2, 5.0, 5.0)).
  origin(0.0, 0.0).dim(5.0, 5.0)
poly_cell = fill_pattern("poly_fill").shape(5, 22, box(0.0, 0.0, 5.0, 1.4)).origin(0.0, -1.0).dim(5.0, 3.4)
front_left = (area - front_keepout).fill_with_left(front_cell, hstep(5.0), vstep(5.0))
front_left.sized(-1.1.um).fill(poly_cell, hstep(10.0), vstep(2.5))

# Metal1 to Metal5: large squares where they fit, 1 um squares in what is
# left, each layer's squares a set distance apart (the rule is 0.42 um).
# Metal2, Metal3 and Metal5 sit closer than the kit's filler puts them,
# because route7's windows of 800 um read 22.2%, 24.1% and 24.5% (25% needed).
# Route8 still failed M2Fil.h and M3Fil.h in five windows each over the core's
# middle (worst 22.3% and 24.2%), where routing leaves only narrow gaps: there
# the 1 um squares go 0.5 um apart and each gap takes its own origin, which
# on route8's GDS gave Metal2 26.4% in its worst window (was 22.4%) and
# Metal3 29.0% in one of its five (was 24.5%). The large
# squares keep their spacing, so that the open ring inside the pads stays
# well under the 60% global and 75% window maxima.
[[8, 1.5, 1.5], [10, 1.0, 0.5], [30, 1.5, 0.5], [50, 2.0, 2.0], [67, 1.5, 1.5]].each do |number, distance, small_distance|
  keepout = keepout_box + layer(number).sized(0.42.um) + trans.sized(1.0.um) + trans + no_fill(number) + no_metal_fill
  large = 2.0 + distance
  large_cell = fill_pattern("metal#{number}_large").shape(number, 22, box(0.0, 0.0, large, large))
  small_cell = fill_pattern("metal#{number}_small").shape(number, 22, box(0.0, 0.0, 1.0, 1.0))
  left = (area - keepout).fill_with_left(large_cell, hstep(large + distance), vstep(large + distance))
  if small_distance < distance
    (left & grid_area).fill(small_cell, hstep(1.0 + small_distance), vstep(1.0 + small_distance), multi_origin)
    (left - grid_area).fill(small_cell, hstep(1.0 + small_distance), vstep(1.0 + small_distance))
  else
    left.fill(small_cell, hstep(1.0 + small_distance), vstep(1.0 + small_distance))
  end
end

# TopMetal1 and TopMetal2: 5 x 10 um bars, 3.05 um apart (3.0 is the rule's
# least and gave false markers)
[126, 134].each do |number|
  keepout = layer(number).sized(3.0.um) + trans.sized(4.9.um) + trans + no_fill(number) + no_metal_fill
  keepout += keepout_box if number == 126
  bar = fill_pattern("topmetal#{number}_fill").shape(number, 22, box(0.0, 0.0, 5.0, 10.0))
  (area - keepout).fill(bar, hstep(8.05), vstep(13.05))
end
