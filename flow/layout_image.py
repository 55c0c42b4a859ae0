import pya

# gds, layers and png are given on the command line with -rd
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 900)
