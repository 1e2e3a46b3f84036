# Picture of a placed or routed level for the documents, drawn from its DEF
# Run: klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd png=PNG -rd lefs="LEF ..." -rd width=PIXELS
import os
import pya

platform = os.environ["PLATFORM_DIR"]
lefs = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram_256x128.lef",
] + [lef for lef in lefs.split() if lef]

# LEF and DEF reading
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.produce_cell_outlines = True
config.produce_via_geometry = True

# The supply straps would cover the cells, so they are left out of the picture.
config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

pixels = int(width)
box = view.active_cellview().cell.dbbox()
height = max(1, int(pixels * box.height() / box.width()))
view.save_image(png, pixels, height)
