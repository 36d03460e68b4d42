#!/usr/bin/env python3
import re
import sys


class Group:
    def __init__(self, header):
        self.header = header
        self.items = []

    def groups(self):
        return [item for item in self.items if isinstance(item, Group)]


def parse(text):
    root = Group("")
    stack = [root]
    statement = ""
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if statement:
            statement += "\n" + line
            if stripped.endswith(";"):
                stack[-1].items.append(statement)
                statement = ""
            continue
        if not stripped:
            continue
        if stripped.endswith("{"):
            group = Group(stripped[:-1].strip())
            stack[-1].items.append(group)
            stack.append(group)
        elif stripped == "}":
            if len(stack) == 1:
                sys.exit(f"merge_views: unbalanced brace at line {number}")
            stack.pop()
        elif stripped.endswith("\\"):
            statement = line
        elif stripped.endswith(";") or (stripped.startswith("/*") and stripped.endswith("*/")):
            stack[-1].items.append(line)
        else:
            sys.exit(f"merge_views: unparsed line {number}: {stripped}")
    if len(stack) != 1 or statement:
        sys.exit("merge_views: the library ends inside a group")
    return root


def key(statement):
    text = statement.strip()
    match = re.match(r"(\w+)\s*:", text)
    return match.group(1) if match else text


def is_group(item, name):
    return isinstance(item, Group) and re.match(rf"{name}\s*\(", item.header)


def normalized(header):
    return re.sub(r"\s+", "", header)


def merge(target, source, path, notes, mode):
    attributes = {key(item): item for item in target.items if isinstance(item, str)}
    for item in source.items:
        if isinstance(item, str):
            name = key(item)
            if name not in attributes:
                position = next((index for index, entry in enumerate(target.items) if isinstance(entry, Group)), len(target.items))
                target.items.insert(position, item)
                attributes[name] = item
                notes.append(f"{path}: {item.strip()} added from the {mode} view")
            elif attributes[name].strip() != item.strip():
                notes.append(f"{path}: kept {attributes[name].strip()} over {item.strip()}")
        elif is_group(item, "timing"):
            target.items.append(item)
        elif is_group(item, "lu_table_template"):
            last = max(index for index, entry in enumerate(target.items) if is_group(entry, "lu_table_template"))
            target.items.insert(last + 1, item)
        else:
            match = [group for group in target.groups() if normalized(group.header) == normalized(item.header)]
            if len(match) != 1:
                sys.exit(f"merge_views: {path}/{item.header} is in the {mode} view only")
            merge(match[0], item, f"{path}/{item.header}", notes, mode)


def arcs(group, path=""):
    count = 0
    for item in group.groups():
        count += 1 if is_group(item, "timing") else arcs(item)
    return count


def write(group, channel, depth=0):
    for item in group.items:
        if isinstance(item, Group):
            channel.write("  " * depth + item.header + " {\n")
            write(item, channel, depth + 1)
            channel.write("  " * depth + "}\n")
        else:
            channel.write(item + "\n")


MODE_NAMES = {"func": "functional", "shift": "scan shift", "capture": "scan capture"}


def view_mode(path):
    match = re.search(r"_(func|shift|capture)_\w+\.lib$", path)
    if not match:
        sys.exit(f"merge_views: no mode in the name of {path}")
    return match.group(1)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: merge_views.py FUNC_LIB OTHER_LIB... OUT_LIB")
    paths = sys.argv[1:-1]
    output = sys.argv[-1]
    modes = [view_mode(path) for path in paths]
    if modes[0] != "func" or len(set(modes)) != len(modes):
        sys.exit(f"merge_views: the functional view comes first and each mode once, not {modes}")

    func = parse(open(paths[0]).read())
    func_library = [group for group in func.groups() if is_group(group, "library")]
    if len(func_library) != 1:
        sys.exit("merge_views: each view must hold one library")
    counts = [arcs(func_library[0])]
    notes = []
    for path, mode in zip(paths[1:], modes[1:]):
        # Every view numbers its table templates from 1, so the others get a prefix.
        text = re.sub(r"\btemplate_(\d+)\b", rf"{mode}_template_\1", open(path).read())
        other = parse(text)
        other_library = [group for group in other.groups() if is_group(group, "library")]
        if len(other_library) != 1:
            sys.exit("merge_views: each view must hold one library")
        if normalized(func_library[0].header) != normalized(other_library[0].header):
            sys.exit(f"merge_views: libraries differ: {func_library[0].header} and {other_library[0].header}")
        before = arcs(func_library[0])
        added = arcs(other_library[0])
        merge(func_library[0], other_library[0], "library", notes, mode)
        if arcs(func_library[0]) != before + added:
            sys.exit("merge_views: arcs were lost in the merge")
        counts.append(added)
    for note in notes:
        print(f"merge_views: {note}")
    names = [MODE_NAMES[mode] for mode in modes]
    print("merge_views: " + ", ".join(f"{count} {MODE_NAMES[mode].split()[-1]}" for count, mode in zip(counts, modes))
          + f" arcs in {output}")

    if modes == ["func", "shift"]:
        title = "Functional and scan shift arcs"
    else:
        title = (", ".join(names[:-1]) + " and " + names[-1]).capitalize() + " arcs"
    with open(output, "w") as channel:
        channel.write(f"/* {title}, merged from one view of each mode. */\n")
        write(func, channel)


if __name__ == "__main__":
    main()
