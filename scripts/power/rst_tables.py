# Power tables read back

import re


# Read the Total column of one table of power_tables.py's output by its caption: label and total of each row
def read_table(path, caption, fail, last_columns=()):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = next((index for index, line in enumerate(lines) if line.startswith(f".. table:: {caption}")), None)
    if start is None:
        fail(f"{path} has no table '{caption}'")
    rules = [index for index in range(start, len(lines)) if re.fullmatch(r"\s*=[= ]+", lines[index])][:3]
    if len(rules) != 3:
        fail(f"{path}: the table '{caption}' does not end")
    header = lines[rules[0] + 1].split()
    if last_columns and header[-len(last_columns):] != list(last_columns):
        fail(f"{path}: the table '{caption}' does not end in the columns {' '.join(last_columns)}")
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[rules[0]])]
    # The Total column is the one whose rule stands under the header word Total
    word = re.search(r"\bTotal\b", lines[rules[0] + 1])
    if word is None:
        fail(f"{path}: the table '{caption}' has no column Total")
    total = next((column for column, (begin, end) in enumerate(spans) if begin <= word.start() < end), None)
    if total is None:
        fail(f"{path}: the header Total of '{caption}' stands under no column")
    rows = {}
    for line in lines[rules[1] + 1:rules[2]]:
        cells = [line[begin:end].strip() if column < len(spans) - 1 else line[begin:].strip()
                 for column, (begin, end) in enumerate(spans)]
        label = cells[0].replace("``", "").replace("*", "")
        label = re.sub(r" \(\d+ x \w+\)$", "", label)
        try:
            rows[label] = float(cells[total].replace(",", ""))
        except ValueError:
            fail(f"{path}: cannot parse the row '{line.strip()}' of '{caption}'")
    return rows
