# Writes a PNG picture of a GDS's routing layers with KLayout, for the run
# records. The top's picture (runs/rde_top.png) is made by:
#   GDS=build/rde_top/final.gds LYP=$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp \
#   SHOW="20/0 30/0 40/0 50/0 60/0 70/0" WIDTH=1600 PNG=runs/rde_top.png \
#   $PYTHON_EXE scripts/layout_picture.py
import os
import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(os.environ["GDS"], True)
view.load_layer_props(os.environ["LYP"])
view.max_hier()

# Only the routing layers named in SHOW (layer/datatype), so that the
# cells' own shapes and the fill do not cover the picture
shown = set(os.environ["SHOW"].split())
for node in view.each_layer():
    node.visible = f"{node.source_layer}/{node.source_datatype}" in shown

view.zoom_fit()
cell = view.active_cellview().cell
box = cell.dbbox()
width = int(os.environ["WIDTH"])
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(os.environ["PNG"], width, height)
