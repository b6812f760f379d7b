import klayout.db as db
import klayout.lay as lay

DBU = 0.001
# the view's sans-serif stroke font
FONT = 2
HALIGN = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}
VALIGN = {"bottom": db.VAlign.VAlignBottom, "centre": db.VAlign.VAlignCenter, "top": db.VAlign.VAlignTop}


class Picture:
    """A drawing in microns, saved as PNG. Shapes and texts drawn later lie on top."""

    def __init__(self, left, bottom, right, top):
        self.extent = db.DBox(left, bottom, right, top)
        self.view = lay.LayoutView()
        self.layout = self.view.cellview(self.view.create_layout(True)).layout()
        self.layout.dbu = DBU
        self.cell = self.layout.create_cell("PICTURE")
        self.view.active_cellview().cell = self.cell
        self.styles = {}
        self.view.set_config("background-color", "#ffffff")
        self.view.set_config("grid-visible", "false")
        self.view.set_config("text-visible", "true")
        self.view.set_config("text-font", str(FONT))
        self.view.set_config("apply-text-trans", "true")

    def style(self, fill, frame, width=1):
        """The layer of a style. A fill of None draws the frame only."""
        key = (fill, frame, width)
        if key not in self.styles:
            number = len(self.styles) + 1
            index = self.layout.layer(number, 0)
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = frame if fill is None else fill
            properties.frame_color = frame if frame is not None else fill
            properties.dither_pattern = 1 if fill is None else 0
            properties.width = width
            self.view.insert_layer(self.view.end_layers(), properties)
            self.styles[key] = index
        return self.styles[key]

    def box(self, left, bottom, right, top, fill=None, frame=0x000000, width=1):
        self.cell.shapes(self.style(fill, frame, width)).insert(db.DBox(left, bottom, right, top))

    def polygon(self, points, fill, frame=None):
        self.cell.shapes(self.style(fill, frame)).insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))

    def text(self, string, x, y, height, colour=0x000000, align="left", valign="bottom"):
        label = db.DText(string, db.DTrans(db.DVector(x, y)), height, FONT)
        label.halign = HALIGN[align]
        label.valign = VALIGN[valign]
        self.cell.shapes(self.style(None, colour)).insert(label)

    def image(self, values, mask, left, bottom, pixel, low, high, colours, depth=0):
        """A false-colour raster of values[row][column], row 0 at the south, pixels pixel um wide. Images lie under
        all shapes, and one of a greater depth over one of a smaller depth."""
        rows, columns = len(values), len(values[0])
        picture = lay.Image(columns, rows, [float(value) for row in values for value in row])
        picture.mask_data = [bool(value) for row in mask for value in row]
        picture.z_position = depth
        picture.trans = db.DCplxTrans(pixel, 0, False, db.DVector(left, bottom))
        picture.min_value = low
        picture.max_value = high
        mapping = picture.data_mapping
        mapping.clear_colormap()
        for fraction, colour in colours:
            mapping.add_colormap_entry(fraction, colour)
        picture.data_mapping = mapping
        self.view.insert_image(picture)

    def save(self, path, width):
        height = round(width * self.extent.height() / self.extent.width())
        self.view.max_hier()
        self.view.zoom_box(self.extent)
        self.view.save_image_with_options(str(path), width, height, 1, 1, 1, self.extent, False)
