#!/usr/bin/env python3
"""Content stamp of a stage's inputs"""

import hashlib
import pathlib
import sys

# Hash the names and contents of the inputs, and the words given after --text
stamp = pathlib.Path(sys.argv[1])
digest = hashlib.sha256()
words = sys.argv[2:]
text = []
if "--text" in words:
    at = words.index("--text")
    words, text = words[:at], words[at + 1:]
for word in words:
    path = pathlib.Path(word)
    digest.update(word.encode() + b"\0")
    digest.update(path.read_bytes() if path.is_file() else b"missing")
for word in text:
    digest.update(word.encode() + b"\0")

# Rewrite the stamp only when the sum changes, so that make sees a change of content only
new = digest.hexdigest() + "\n"
if not stamp.is_file() or stamp.read_text() != new:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(new)
    print(f"stamp: {stamp.parent.name} inputs changed")
