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


def merge(target, source, path, notes):
    attributes = {key(item): item for item in target.items if isinstance(item, str)}
    for item in source.items:
        if isinstance(item, str):
            name = key(item)
            if name not in attributes:
                position = next((index for index, entry in enumerate(target.items) if isinstance(entry, Group)), len(target.items))
                target.items.insert(position, item)
                attributes[name] = item
                notes.append(f"{path}: {item.strip()} added from the shift view")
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
                sys.exit(f"merge_views: {path}/{item.header} is in the shift view only")
            merge(match[0], item, f"{path}/{item.header}", notes)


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


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: merge_views.py FUNC_LIB SHIFT_LIB OUT_LIB")
    func_text = open(sys.argv[1]).read()
    shift_text = open(sys.argv[2]).read()

    # Both views number their table templates from 1, so the shift view's get a prefix.
    shift_text = re.sub(r"\btemplate_(\d+)\b", r"shift_template_\1", shift_text)

    func = parse(func_text)
    shift = parse(shift_text)
    func_library = [group for group in func.groups() if is_group(group, "library")]
    shift_library = [group for group in shift.groups() if is_group(group, "library")]
    if len(func_library) != 1 or len(shift_library) != 1:
        sys.exit("merge_views: each view must hold one library")
    if normalized(func_library[0].header) != normalized(shift_library[0].header):
        sys.exit(f"merge_views: libraries differ: {func_library[0].header} and {shift_library[0].header}")

    before = arcs(func_library[0])
    added = arcs(shift_library[0])
    notes = []
    merge(func_library[0], shift_library[0], "library", notes)
    if arcs(func_library[0]) != before + added:
        sys.exit("merge_views: arcs were lost in the merge")
    for note in notes:
        print(f"merge_views: {note}")
    print(f"merge_views: {before} functional and {added} shift arcs in {sys.argv[3]}")

    with open(sys.argv[3], "w") as channel:
        channel.write("/* Functional and scan shift arcs, merged from one view of each mode. */\n")
        write(func, channel)


if __name__ == "__main__":
    main()
