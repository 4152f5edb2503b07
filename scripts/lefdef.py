import re


class Unreadable(Exception):
    pass


def tokens(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)
    return text.split()


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        words = tokens(path)
        index = 0
        while index < len(words):
            if words[index] == "PROPERTYDEFINITIONS":
                index = words.index("PROPERTYDEFINITIONS", index + 1) + 1
                continue
            if words[index] != "MACRO":
                index += 1
                continue
            name = words[index + 1]
            index += 2
            kind = []
            size = None
            while index < len(words) and not (words[index] == "END" and words[index + 1] == name):
                if words[index] == "CLASS" and not kind:
                    index += 1
                    while words[index] != ";":
                        kind.append(words[index])
                        index += 1
                elif words[index] == "SIZE" and size is None:
                    size = (float(words[index + 1]), float(words[index + 3]))
                    index += 4
                elif words[index] == "PIN" or words[index] == "OBS":
                    # skip the pin's or obstruction's body, which can repeat CLASS and SIZE words
                    end = words[index + 1] if words[index] == "PIN" else None
                    index += 1
                    while index < len(words):
                        if end and words[index] == "END" and words[index + 1] == end:
                            index += 2
                            break
                        if not end and words[index] == "END":
                            index += 1
                            break
                        index += 1
                else:
                    index += 1
            if size is None:
                raise Unreadable(f"{path}: macro {name} has no SIZE")
            macros[name] = (" ".join(kind) or "CORE", size[0], size[1])
            index += 2
    return macros


class Def:
    def __init__(self, path):
        words = tokens(path)
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "UNITS" and words[index + 1] == "DISTANCE":
                self.units = float(words[index + 3])
                index += 5
            elif word == "DIEAREA":
                statement, index = self._statement(words, index)
                points = [int(value) for value in statement if re.fullmatch(r"-?\d+", value)]
                if len(points) < 4:
                    raise Unreadable(f"{path}: DIEAREA has no two points")
                xs, ys = points[0::2], points[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif word == "ROW":
                statement, index = self._statement(words, index)
                self.rows.append(self._row(statement))
            elif word == "COMPONENTS":
                index = self._components(words, index + 3)
            else:
                index += 1
        if self.units is None:
            raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
        if self.die is None:
            raise Unreadable(f"{path}: no DIEAREA")

    @staticmethod
    def _statement(words, index):
        end = words.index(";", index)
        return words[index:end], end + 1

    def _row(self, statement):
        # ROW name site x y orient [DO nx BY ny [STEP sx sy]]
        try:
            x, y = int(statement[3]), int(statement[4])
            count_x, count_y, step_x, step_y = 1, 1, 0, 0
            if "DO" in statement:
                at = statement.index("DO")
                count_x, count_y = int(statement[at + 1]), int(statement[at + 3])
                if "STEP" in statement:
                    at = statement.index("STEP")
                    step_x, step_y = int(statement[at + 1]), int(statement[at + 2])
        except (ValueError, IndexError):
            raise Unreadable(f"{self.path}: cannot read row {' '.join(statement)}")
        return {"name": statement[1], "site": statement[2], "x": x, "y": y,
                "count_x": count_x, "count_y": count_y, "step_x": step_x, "step_y": step_y}

    def _components(self, words, index):
        while True:
            if words[index] == "END" and words[index + 1] == "COMPONENTS":
                return index + 2
            statement, index = self._statement(words, index)
            if statement[0] != "-" or len(statement) < 3:
                raise Unreadable(f"{self.path}: cannot read component {' '.join(statement)}")
            component = {"name": statement[1], "master": statement[2], "status": "UNPLACED",
                         "x": None, "y": None, "orient": None}
            for at, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER") and statement[at - 1] == "+":
                    try:
                        component.update(status=word, x=int(statement[at + 2]), y=int(statement[at + 3]),
                                         orient=statement[at + 5])
                    except (ValueError, IndexError):
                        raise Unreadable(f"{self.path}: cannot read the place of {statement[1]}")
            self.components.append(component)

    def microns(self, value):
        return value / self.units

    def row_box(self, row, site_sizes):
        if row["site"] not in site_sizes:
            raise Unreadable(f"{self.path}: row {row['name']} uses site {row['site']}, whose size no LEF gives")
        width, height = site_sizes[row["site"]]
        across = row["step_x"] * (row["count_x"] - 1) / self.units + width
        up = row["step_y"] * (row["count_y"] - 1) / self.units + height
        x, y = self.microns(row["x"]), self.microns(row["y"])
        return (x, y, x + across, y + up)


def read_lef_sites(paths):
    sites = {}
    for path in paths:
        words = tokens(path)
        for index, word in enumerate(words):
            # a site is defined where its name is not followed by ';', as it is in a macro's reference
            if word == "SITE" and index + 2 < len(words) and words[index + 2] != ";":
                name = words[index + 1]
                end = index + 2
                while end < len(words) and not (words[end] == "END" and words[end + 1] == name):
                    if words[end] == "SIZE":
                        sites[name] = (float(words[end + 1]), float(words[end + 3]))
                        break
                    end += 1
    return sites


def placed_box(component, macros, units):
    width, height = macros[component["master"]][1:]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"] / units, component["y"] / units
    return (x, y, x + width, y + height)
