"""Draw a stage's DEF as a PNG in KLayout: klayout -zz -r flow/picture.py -rd def_file=X.def -rd png=X.png [-rd size=WxH]"""

import os

import pya

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
MACROS = ("512x32", "64x64", "256x48", "256x16")

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(PLATFORM, "sg13g2_tech.lef"), os.path.join(PLATFORM, "sg13g2_stdcell.lef")] + [
    os.path.join(SRAM, f"RM_IHPSG13_1P_{macro}_c2_bm_bist.lef") for macro in MACROS]
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, "")  # noqa: F821 (given by -rd)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
width, height = (int(value) for value in globals().get("size", "1600x1100").split("x"))
view.save_image(png, width, height)  # noqa: F821 (given by -rd)
