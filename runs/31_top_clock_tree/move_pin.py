import argparse
import re
import sys


def pin_block(text, pin):
    match = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(pin), re.escape(pin)), text, re.S | re.M)
    if not match:
        sys.exit("no pin %s" % pin)
    return match


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--from-lef", required=True)
parser.add_argument("--pin", default="clk")
args = parser.parse_args()

with open(args.lef) as file:
    text = file.read()
with open(args.from_lef) as file:
    source = file.read()

target = pin_block(text, args.pin)
moved = pin_block(source, args.pin).group(0)
with open(args.lef, "w") as file:
    file.write(text[:target.start()] + moved + text[target.end():])
print("%s: pin %s as in %s" % (args.lef, args.pin, args.from_lef))
