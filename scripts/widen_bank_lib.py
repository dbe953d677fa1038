#!/usr/bin/env python3
# widen bus pins of a Liberty view: widen_bank_lib.py IN OUT NAME=BITS ...
import re, sys
src, dst = sys.argv[1], sys.argv[2]
widths = dict(a.split('=') for a in sys.argv[3:])
text = open(src).read()
for name, new in widths.items():
    new = int(new)
    m = re.search(r'type \("%s"\) \{(.*?)\}' % name, text, re.S)
    if not m:
        sys.exit('FAIL no bus type %s in %s' % (name, src))
    body = m.group(1)
    old = int(re.search(r'bit_width : (\d+);', body).group(1))
    low = int(re.search(r'bit_to : (\d+);', body).group(1))
    if new == old:
        continue
    body2 = re.sub(r'bit_width : \d+;', 'bit_width : %d;' % new, body)
    body2 = re.sub(r'bit_from : \d+;', 'bit_from : %d;' % (low + new - 1), body2)
    text = text[:m.start(1)] + body2 + text[m.end(1):]
    top = low + old - 1
    start = text.index('pin("%s[%d]") {' % (name, top))
    depth = 0
    i = text.index('{', start)
    while True:
        if text[i] == '{': depth += 1
        elif text[i] == '}':
            depth -= 1
            if depth == 0: break
        i += 1
    block = text[start:i + 1]
    extra = ''.join(block.replace('%s[%d]' % (name, top), '%s[%d]' % (name, k)) + '\n    '
                    for k in range(low + new - 1, top, -1))
    text = text[:start] + extra + text[start:]
    print(name, old, '->', new)
open(dst, 'w').write(text)
