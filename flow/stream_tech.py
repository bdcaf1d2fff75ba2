import re
import sys

# Fill from the DEF arrives as LAYER.FILL, which the stock map leaves out, so
# KLayout would give it numbers of its own. Sky130 keeps metal fill on each
# metal's mask layer with datatype 28.
FILL_LAYERS = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    entries = "".join(";'%s.FILL : %d/28'" % (name, number) for name, number in FILL_LAYERS.items())
    pattern = re.compile(r"(<lefdef>.*?<layer-map>layer_map\([^)]*?)(\)</layer-map>)", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + entries + match.group(2), text, count=1)
    if count != 1:
        sys.exit("%s: no layer map in the LEF/DEF reader options" % source)
    # Soft placement blockages would reach the GDS on a layer of no meaning.
    text = text.replace("<produce-placement-blockages>true</produce-placement-blockages>",
                        "<produce-placement-blockages>false</produce-placement-blockages>")
    open(target, "w").write(text)
    print("%s: fill mapped on %d layers" % (target, len(FILL_LAYERS)))


if __name__ == "__main__":
    main()
