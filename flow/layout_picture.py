# Usage: klayout -zz -r flow/layout_picture.py -rd design=FINAL.gds -rd out=PICTURE.png
import os

import pya

# Metal and macro outline layers only, so that the spine, the channels and the crossbar read at
# this size. The kit's layer properties give names and colours.
shown = {
    "Metal2.drawing", "Metal3.drawing", "Metal4.drawing", "Metal5.drawing",
    "TopMetal1.drawing", "prBoundary.drawing",
}

view = pya.LayoutView()
view.load_layout(design, True)
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
view.load_layer_props(properties)
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.name in shown or node.source_name in shown
    layers.next()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 1200, 760)
