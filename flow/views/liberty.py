"""Liberty groups as OpenSTA writes them"""

import re

HEAD = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)$')


class Group:
    def __init__(self, head):
        self.head = head
        match = HEAD.match(head)
        self.kind, self.name = (match.group(1), match.group(2)) if match else (head, "")
        self.items = []

    def groups(self, kind=None):
        return [item for item in self.items if isinstance(item, Group) and kind in (None, item.kind)]

    def walk(self, kind):
        for group in self.groups():
            if group.kind == kind:
                yield group
            yield from group.walk(kind)

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(rf"{name}\s*:\s*\"?([^\";]*)\"?\s*;?$", item)
                if match:
                    return match.group(1).strip()
        return None

    def set_line(self, prefix, line):
        """Replace the first line that starts with prefix, or add one."""
        for position, item in enumerate(self.items):
            if isinstance(item, str) and item.startswith(prefix):
                self.items[position] = line
                return
        self.items.append(line)

    def lines(self, depth=0):
        indent = "  " * depth
        yield f"{indent}{self.head} {{"
        for item in self.items:
            if isinstance(item, Group):
                yield from item.lines(depth + 1)
            else:
                yield f"{indent}  {item}"
        yield f"{indent}}}"


def read(path):
    """The library group of a file, one statement a line."""
    root = Group("root")
    stack = [root]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.endswith("{"):
                group = Group(text[:-1].strip())
                stack[-1].items.append(group)
                stack.append(group)
            elif text == "}":
                stack.pop()
                if not stack:
                    raise SystemExit(f"views: {path}:{number} closes a group that was never opened")
            else:
                stack[-1].items.append(text)
    libraries = root.groups("library")
    if len(stack) != 1 or len(libraries) != 1:
        raise SystemExit(f"views: {path} does not hold exactly one closed library group")
    return libraries[0]


def write(library, path):
    with open(path, "w") as handle:
        handle.write("\n".join(library.lines()) + "\n")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", text)]


def table(group):
    """index_1 and values of a table group."""
    index, values = [], []
    for item in group.items:
        if isinstance(item, str) and item.startswith("index_1"):
            index = numbers(item[len("index_1"):])
        elif isinstance(item, str) and item.startswith("values"):
            values = numbers(item[len("values"):])
    return index, values


def pins(cell):
    """Every bit pin of the cell, buses included."""
    return {pin.name: pin for pin in cell.walk("pin")}
