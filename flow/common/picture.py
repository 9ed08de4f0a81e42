# Labels use KLayout's fixed bitmap font, whose size is set in pixels, so
# the picture's margins and legend are laid out in pixels and converted to um.
import re
import textwrap

import pya

CHAR_WIDTH = 9
LINE_HEIGHT = 16
MARGIN = 36
TITLE_HEIGHT = 28


def wrap(text, width):
    return textwrap.wrap(text, width)


def greedy(tokens, width):
    lines = [""]
    for token in tokens:
        if lines[-1].strip() and len(lines[-1] + token) > width:
            lines.append("")
        lines[-1] += token
    return [line.strip() for line in lines if line.strip()]


def split(name, breaks, width):
    lines = greedy(re.split(r"(?<=[. ])", name), width) if breaks else [name]
    if "_" not in breaks:
        return lines
    finer = []
    for line in lines:
        finer += [line] if len(line) <= width else greedy(re.split(r"(?<=[^._ ]{3}_)", line), width)
    return finer


class Picture:
    def __init__(self, die, height, legend_chars=32, scale=None):
        self.die = die
        if scale is None:
            scale = (height - TITLE_HEIGHT - 2 * MARGIN) / (die[3] - die[1])
        self.scale = scale
        self.pixel = 1.0 / scale
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = []
        self.images = []
        self.text_layer = self.layout.layer(1000, 0)
        self.label_layer = self.layout.layer(1001, 0)
        self.legend_x = die[2] + MARGIN * self.pixel
        self.legend_width = (legend_chars * CHAR_WIDTH + 24) * self.pixel
        self.legend_y = die[3]
        self.left = die[0] - MARGIN * self.pixel
        self.bottom = die[1] - MARGIN * self.pixel
        self.right = self.legend_x + self.legend_width
        self.top = die[3] + (MARGIN + TITLE_HEIGHT) * self.pixel

    def layer(self, color, pattern=0, width=1, frame=None):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, color, pattern, width, frame or color))
        return index

    def image(self, rgb, x, y, pixel=None):
        rows, columns = rgb.shape[:2]
        channels = [(rgb[..., number] * 255.0).ravel().tolist() for number in range(3)]
        transform = pya.DCplxTrans(pixel or self.pixel, 0, False, pya.DVector(x, y))
        image = pya.Image(columns, rows, transform, *channels)
        image.min_value = 0
        image.max_value = 255
        self.images.append(image)

    def box(self, layer, box):
        self.cell.shapes(layer).insert(pya.DBox(*box))

    def text(self, string, x, y, halign=pya.HAlign.HAlignLeft, valign=pya.VAlign.VAlignCenter):
        text = pya.DText(string, x, y)
        text.halign = halign
        text.valign = valign
        self.cell.shapes(self.text_layer).insert(text)

    def label(self, lines, x, y):
        width = (max(len(line) for line in lines) * CHAR_WIDTH + 6) * self.pixel
        height = (len(lines) * LINE_HEIGHT + 2) * self.pixel
        self.box(self.label_layer, [x - width / 2, y - height / 2, x + width / 2, y + height / 2])
        for number, line in enumerate(lines):
            line_y = y + height / 2 - (number + 0.5) * LINE_HEIGHT * self.pixel - self.pixel
            self.text(line, x, line_y, halign=pya.HAlign.HAlignCenter)

    def label_inside(self, string, box):
        if (len(string) * CHAR_WIDTH + 8) * self.pixel < box[2] - box[0]:
            self.label([string], (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def macro_label(self, name, box, overflow=True):
        width = (box[2] - box[0]) * self.scale
        height = (box[3] - box[1]) * self.scale
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for breaks in ("", ". ", "._ "):
            lines = split(name, breaks, int((width - 8) / CHAR_WIDTH))
            widest = max(len(line) for line in lines) * CHAR_WIDTH + 8
            if widest <= width and len(lines) * LINE_HEIGHT + 4 <= height:
                self.label(lines, centre_x, centre_y)
                return
        if not overflow:
            return
        if width > 40:
            self.label(lines, centre_x, centre_y)
            return
        lines = split(name, ". ", 1)
        widest = max(len(line) for line in lines) * CHAR_WIDTH + 8
        # narrow macro, name beside it and away from the die's centre line
        offset = (widest / 2 + 4) * self.pixel
        if centre_x < (self.die[0] + self.die[2]) / 2:
            self.label(lines, box[0] - offset, centre_y)
        else:
            self.label(lines, box[2] + offset, centre_y)

    def title(self, string):
        self.text(string, self.die[0], self.die[3] + (MARGIN / 2 + TITLE_HEIGHT / 2) * self.pixel)

    def legend_heading(self, string):
        self.legend_y -= LINE_HEIGHT * self.pixel
        self.text(string, self.legend_x, self.legend_y)

    def legend_entry(self, layer, string):
        self.legend_y -= LINE_HEIGHT * self.pixel
        size = 5 * self.pixel
        self.box(layer, [self.legend_x + self.pixel, self.legend_y - size,
                         self.legend_x + self.pixel + 2 * size, self.legend_y + size])
        self.text(string, self.legend_x + 18 * self.pixel, self.legend_y)

    def legend_text(self, string, indent=False):
        self.legend_y -= LINE_HEIGHT * self.pixel
        self.text(string, self.legend_x + (18 if indent else 0) * self.pixel, self.legend_y)

    def legend_gap(self):
        self.legend_y -= LINE_HEIGHT / 2 * self.pixel

    def size(self):
        bottom = min(self.bottom, self.legend_y - MARGIN * self.pixel)
        width = round((self.right - self.left) * self.scale)
        height = round((self.top - bottom) * self.scale)
        return width, height, pya.DBox(self.left, self.top - height * self.pixel,
                                       self.left + width * self.pixel, self.top)

    def save(self, png):
        view = pya.LayoutView()
        view.show_layout(self.layout, False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("cell-box-visible", "false")
        view.set_config("text-color", "#000000")
        view.set_config("default-font-size", "1")
        view.clear_layers()
        styles = self.styles + [(self.label_layer, "#ffffff", 0, 1, "#707070"),
                                (self.text_layer, "#ffffff", 1, 1, "#ffffff")]
        for index, color, pattern, width, frame in styles:
            info = self.layout.get_info(index)
            node = pya.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}"
            node.fill_color = int(color[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = pattern
            node.width = width
            view.insert_layer(view.end_layers(), node)
        for image in self.images:
            view.insert_image(image)
        view.max_hier()
        width, height, target = self.size()
        view.save_image_with_options(png, width, height, 0, 1, 0, target, False)
        print(f"picture: {png} {width} x {height} px")
