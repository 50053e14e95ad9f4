# Palette-EP layout picture

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Draw every level with the kit's colours
view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(out_file, 1500, 1000)
print(f"picture: wrote {out_file}")
