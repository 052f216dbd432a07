#!/usr/bin/env python3
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()
start = text.index(f"module {top}")
header_end = text.index(";", start)
header = text[start:header_end]
for port in ports:
    header = re.sub(rf",\s*{port}\b", "", header)
    header = re.sub(rf"\b{port}\s*,\s*", "", header)
body = text[header_end:]
for port in ports:
    body = re.sub(rf"^(\s*)output(\s+\[[^]]*\])?\s+{port}\s*;", rf"\1wire\2 {port};", body, count=1, flags=re.M)
open(target, "w").write(text[:start] + header + body)
