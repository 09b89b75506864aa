import re
import sys

# turns output ports of a flat netlist copy into inner wires, so that what drove them stays
names = sys.argv[1:]
text = sys.stdin.read()
for name in names:
    text = re.sub(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){name}\s*;", rf"\1wire\2{name};", text, count=1, flags=re.M)
    header_end = text.index(");") + 1
    header = re.sub(rf",\s*{name}\b(?=\s*[,)])", "", text[:header_end], count=1)
    header = re.sub(rf"\(\s*{name}\s*,", "(", header, count=1)
    text = header + text[header_end:]
sys.stdout.write(text)
