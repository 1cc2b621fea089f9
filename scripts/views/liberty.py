import re


# Each group whose head matches, with the end just past its closing brace
def groups(text, head, start=0, end=None):
    end = len(text) if end is None else end
    pattern = re.compile(head + r"\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 0
        for index in range(match.end() - 1, end):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            raise ValueError(f"group {match.group(0)!r} at {match.start()} is not closed")
        yield match, index + 1
        position = index + 1


def pins(text):
    for match, end in groups(text, r'pin\("([^"]+)"\)'):
        yield match.group(1), match.start(), end


def timing_type(group):
    match = re.search(r"timing_type : (\w+);", group)
    return match.group(1) if match else None
