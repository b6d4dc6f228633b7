import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/"
srams = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + "sg13g2_tech.lef", platform + "sg13g2_stdcell.lef"] + [
    srams + name for name in sorted(os.listdir(srams)) if name.startswith("RM_IHPSG13_1P_")]
options.lefdef_config.read_lef_with_def = False

# cell frames and the TopMetal1 supply pins only
view = pya.LayoutView()
view.load_layout(os.environ["LAYOUT_DEF"], options, True)
view.set_config("background-color", "#ffffff")
view.max_hier_levels = 1
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = properties.source_name.startswith("TopMetal1")
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(os.environ["LAYOUT_PNG"], 600, 900)
