# -----------------------------------------------------------------------------
# layout_pictures.py  routed layout and congestion pictures
# -----------------------------------------------------------------------------

import argparse
import csv
import subprocess
import sys

import klayout.db as kdb
import klayout.lay as klay

# =============================================================================
# Layers and colors
# =============================================================================
METAL2    = (10, 0)
METAL3    = (30, 0)
METAL4    = (50, 0)
METAL5    = (67, 0)
TOPMETAL1 = (126, 0)
PIN_LAYERS = [(10, 2), (30, 2)]

SIGNAL     = "#9db8d9"
STRIPE_M5  = "#e0701a"
STRIPE_TM1 = "#2e9e3e"
MACRO      = "#1f2f6b"
PIN        = "#d01c8b"
OUTLINE    = "#000000"

# Share of tracks taken in a gcell, upper bound of each bin in percent. The
# layer reserve alone takes about 40% on Metal2 to Metal5.
USAGE_BINS = [
    (40, "#f7fbff"),
    (50, "#c6dbef"),
    (60, "#6baed6"),
    (70, "#2171b5"),
    (80, "#fdae61"),
    (90, "#f46d43"),
    (99.99, "#d73027"),
    (100, "#67001f"),
]

FONT = "DejaVu-Sans"


def fail(message):
    print(f"layout_pictures: {message}", file=sys.stderr)
    sys.exit(1)


def color(text):
    return int(text.lstrip("#"), 16)


def add_layer(view, source, fill, frame=None, dither=0, width=1):
    node = klay.LayerPropertiesNode()
    node.source = source
    node.fill_color = color(fill)
    node.frame_color = color(frame or fill)
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


def render(view, png, width, height):
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, width, height)


# Title line on top, legend of color swatches at the bottom, reduced palette
def legend_command(raw_png, png, title, legend, colors):
    size = subprocess.run(["identify", "-format", "%w %h", raw_png], check=True,
                          capture_output=True, text=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    top = 30
    bottom = height + top
    command = ["convert", raw_png,
               "-background", "#ffffff", "-gravity", "north", "-splice", f"0x{top}",
               "-gravity", "south", "-splice", "0x30", "-gravity", "none",
               "-font", FONT, "-pointsize", "15", "-fill", "#000000",
               "-annotate", "+10+20", title, "-pointsize", "13"]
    x = 10
    for text, fill in legend:
        command += ["-fill", fill, "-stroke", "#000000",
                    "-draw", f"rectangle {x},{bottom + 8} {x + 16},{bottom + 22}",
                    "-stroke", "none", "-fill", "#000000",
                    "-annotate", f"+{x + 22}+{bottom + 20}", text]
        x += 34 + 7 * len(text)
    if x > width:
        fail(f"legend is {x} pixels wide, the picture {width}")
    return command + ["-colors", str(colors), "-strip", png]


# =============================================================================
# Routed layout
# =============================================================================
def layout_picture(args):
    view = klay.LayoutView()
    view.load_layout(args.gds, False)
    view.clear_layers()
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    dbu = layout.dbu

    def top_region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            fail(f"{args.gds} has no layer {layer[0]}/{layer[1]}")
        return kdb.Region(top.shapes(index))

    # Supply stripes are the wide shapes, signal wires are 0.2 um. Only the
    # top cell's shapes are taken, so that cell and macro internals stay out.
    opening = int(round(0.6 / dbu))
    metal5 = top_region(METAL5)
    stripes_m5 = metal5.sized(-opening).sized(opening) & metal5
    if stripes_m5.is_empty():
        fail("no Metal5 stripes found")
    signal = metal5 - stripes_m5
    for layer in (METAL2, METAL3, METAL4):
        signal += top_region(layer)

    pins = kdb.Region()
    for layer in PIN_LAYERS:
        pins += top_region(layer)
    if pins.is_empty():
        fail("no signal pins found on the top cell")
    pins = pins.sized(int(round(args.pin_um / dbu)))

    macros = kdb.Region()
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith(args.macro_prefix):
            macros.insert(instance.bbox())
    if macros.is_empty():
        fail(f"no macro named {args.macro_prefix}* in the top cell")

    # Every cell carries its own boundary shape, so the die is drawn from the top
    outline = top.dbbox()
    die = kdb.Region(top.bbox())

    # Listed last is drawn on top
    layers = [
        (die, "#ffffff", OUTLINE, 1, 2),
        (signal, SIGNAL, SIGNAL, 0, 1),
        (macros, "#eef0f8", MACRO, 0, 2),
        (stripes_m5, STRIPE_M5, STRIPE_M5, 0, 1),
        (top_region(TOPMETAL1), STRIPE_TM1, STRIPE_TM1, 5, 1),
        (pins, PIN, PIN, 0, 1),
    ]
    for number, (region, fill, frame, dither, width) in enumerate(layers):
        index = layout.layer(kdb.LayerInfo(1000 + number, 0))
        top.shapes(index).insert(region)
        add_layer(view, f"{1000 + number}/0@1", fill, frame, dither=dither, width=width)

    height = int(round(args.width * outline.height() / outline.width()))
    raw = args.raw or args.out + ".raw.png"
    render(view, raw, args.width, height)
    legend = [("signal Metal2-5", SIGNAL), ("Metal5 stripes", STRIPE_M5),
              ("TopMetal1 stripes", STRIPE_TM1), ("macros", MACRO), (f"pins (+{args.pin_um:g} um)", PIN)]
    title = f"{args.title}  {outline.width():.0f} x {outline.height():.0f} um"
    subprocess.run(legend_command(raw, args.out, title, legend, 24), check=True)


# =============================================================================
# Global-route congestion
# =============================================================================
def read_heatmap(path):
    cells = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        for row in reader:
            if len(row) != 6:
                fail(f"{path}: unreadable line {row}")
            x0, y0, x1, y1, value = (float(item) for item in row[:5])
            cells.append((x0, y0, x1, y1, value))
    if not cells:
        fail(f"{path} has no gcells")
    return cells


def read_outline(path):
    die = None
    macros = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die":
                die = [float(item) for item in fields[1:5]]
            elif fields[0] == "macro":
                macros.append([float(item) for item in fields[2:6]])
            else:
                fail(f"{path}: unreadable line {line.strip()}")
    if die is None or not macros:
        fail(f"{path} lacks the die or the macros")
    return die, macros


def congestion_picture(args):
    cells = read_heatmap(args.csv)
    die, macros = read_outline(args.outline)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    scale = 1.0 / layout.dbu

    def box(values):
        return kdb.Box(*(int(round(value * scale)) for value in values))

    bin_layers = [layout.layer(kdb.LayerInfo(100 + number, 0)) for number in range(len(USAGE_BINS))]
    counts = [0] * len(USAGE_BINS)
    peak = 0.0
    busy = 0
    for x0, y0, x1, y1, value in cells:
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        if not any(m[0] <= x <= m[2] and m[1] <= y <= m[3] for m in macros):
            peak = max(peak, value)
            busy += value > USAGE_BINS[-3][0]
        for number, (limit, _) in enumerate(USAGE_BINS):
            if value <= limit:
                top.shapes(bin_layers[number]).insert(box((x0, y0, x1, y1)))
                counts[number] += 1
                break

    macro_layer = layout.layer(kdb.LayerInfo(1, 0))
    die_layer = layout.layer(kdb.LayerInfo(2, 0))
    for macro in macros:
        top.shapes(macro_layer).insert(box(macro))
    top.shapes(die_layer).insert(box(die))

    view = klay.LayoutView()
    view.show_layout(layout, False)
    add_layer(view, "1/0", "#ffffff", MACRO, dither=1, width=2)
    add_layer(view, "2/0", "#ffffff", OUTLINE, dither=1, width=2)
    for number, (_, fill) in enumerate(USAGE_BINS):
        add_layer(view, f"{100 + number}/0", fill)

    width = args.width
    height = int(round(width * (die[3] - die[1]) / (die[2] - die[0])))
    raw = args.raw or args.out + ".raw.png"
    render(view, raw, width, height)

    legend = [("under 40%", USAGE_BINS[0][1])]
    lower = USAGE_BINS[0][0]
    for limit, fill in USAGE_BINS[1:-2]:
        legend.append((f"{lower}-{limit}%", fill))
        lower = limit
    legend += [("90-100%", USAGE_BINS[-2][1]), ("all taken", USAGE_BINS[-1][1])]
    title = f"{args.title}  outside the macros: peak {peak:.0f}%, {busy} of {len(cells)} gcells over 90%"
    subprocess.run(legend_command(raw, args.out, title, legend, 16), check=True)
    for (limit, _), count in zip(USAGE_BINS, counts):
        print(f"tracks taken up to {limit:g}%: {count} gcells")


# =============================================================================
# Command line
# =============================================================================
parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

layout_command = commands.add_parser("layout")
layout_command.add_argument("--gds", required=True)
layout_command.add_argument("--out", required=True)
layout_command.add_argument("--raw")
layout_command.add_argument("--title", default="toe routed")
layout_command.add_argument("--width", type=int, default=1200)
layout_command.add_argument("--pin-um", type=float, default=4.0)
layout_command.add_argument("--macro-prefix", default="RM_IHPSG13_")

congestion_command = commands.add_parser("congestion")
congestion_command.add_argument("--csv", required=True)
congestion_command.add_argument("--outline", required=True)
congestion_command.add_argument("--out", required=True)
congestion_command.add_argument("--raw")
congestion_command.add_argument("--title", default="toe tracks taken, Metal2-5")
congestion_command.add_argument("--width", type=int, default=900)

arguments = parser.parse_args()
if arguments.command == "layout":
    layout_picture(arguments)
else:
    congestion_picture(arguments)
