"""Sizes and classes of the cells and macros in LEF files."""

import glob
import os

PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL"}


def platform_lefs(platform):
    return sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))


def read_lefs(paths):
    """Return {master: (width, height, class)} and {site: (width, height)}, in microns."""
    cells = {}
    sites = {}
    for path in paths:
        kind = None
        name = None
        size = None
        cell_class = None
        definitions = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    definitions = True
                elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    definitions = False
                elif definitions:
                    continue
                elif words[0] in ("MACRO", "SITE") and len(words) > 1 and kind is None:
                    kind, name, size, cell_class = words[0], words[1], None, None
                elif words[0] == "CLASS" and kind and cell_class is None:
                    cell_class = " ".join(words[1:])
                elif words[0] == "SIZE" and kind and size is None:
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    if kind == "MACRO" and size:
                        cells[name] = (size[0], size[1], cell_class or "")
                    elif kind == "SITE" and size:
                        sites[name] = size
                    kind = None
    return cells, sites


def is_standard(cell_class):
    return cell_class.startswith("CORE")


def is_physical(cell_class):
    return cell_class in PHYSICAL_CLASSES
