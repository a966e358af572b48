from pathlib import Path


def write_hex(path, entries, words_per_entry=1):
    """Writes the entry count and then every word, one word per line."""
    words = []
    for entry in entries:
        values = entry if isinstance(entry, (tuple, list)) else (entry,)
        if len(values) != words_per_entry:
            raise ValueError(f"{path}: entry {entry} is not {words_per_entry} words")
        words.extend(int(value) & 0xFFFFFFFF for value in values)
    count = len(words) // words_per_entry if words_per_entry else 0
    lines = [f"{count:08x}"] + [f"{word:08x}" for word in words]
    Path(path).write_text("\n".join(lines) + "\n")


def read_hex(path, words_per_entry=1):
    words = [int(line, 16) for line in Path(path).read_text().split()]
    count = words[0]
    body = words[1:]
    if len(body) != count * words_per_entry:
        raise ValueError(f"{path}: {len(body)} words for {count} entries of {words_per_entry}")
    if words_per_entry == 1:
        return body
    return [tuple(body[index:index + words_per_entry]) for index in range(0, len(body), words_per_entry)]
