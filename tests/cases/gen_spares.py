#!/usr/bin/env python3
"""Spare cell cases for the census self-test"""

from pathlib import Path

HERE = Path(__file__).resolve().parent

GATES = [("inv", "INVx2", ["A"]), ("buf", "BUFx2", ["A"]), ("nand2", "NAND2x1", ["A", "B"]),
         ("nor2", "NOR2x1", ["A", "B"]), ("aoi22", "AOI22x1", ["A1", "A2", "B1", "B2"]),
         ("oai22", "OAI22x1", ["A1", "A2", "B1", "B2"]), ("xor2", "XOR2x1", ["A", "B"]),
         ("ao22", "AO22x1", ["A1", "A2", "B1", "B2"])]
WIDTHS = {"INVx2": 216, "BUFx2": 270, "NAND2x1": 324, "NOR2x1": 324, "AOI22x1": 540, "OAI22x1": 540,
          "XOR2x1": 648, "AO22x1": 486, "TIELOx1": 162}
ROW_Y = [1080, 1350, 1620, 1890]
ORIENT = ["N", "FS", "N", "FS"]

# Ordinary logic, the whole of the case without spares
CELLS = [
    ("tap_0", "TAPCELL_ASAP7_75t_R", "FIXED", 1080, 0),
    ("tap_1", "TAPCELL_ASAP7_75t_R", "FIXED", 1080, 1),
    ("tap_2", "TAPCELL_ASAP7_75t_R", "FIXED", 1080, 2),
    ("tap_3", "TAPCELL_ASAP7_75t_R", "FIXED", 1080, 3),
    ("cmd_buf", "BUFx2_ASAP7_75t_R", "PLACED", 1296, 0),
    ("ready_nand", "NAND2x1_ASAP7_75t_R", "PLACED", 1620, 0),
    ("valid_inv", "INVx1_ASAP7_75t_R", "PLACED", 1296, 1),
]
NETS = {
    "cmd_valid": [("PIN", "cmd_valid"), ("cmd_buf", "A")],
    "cmd_valid_buf": [("cmd_buf", "Y"), ("ready_nand", "A"), ("valid_inv", "A")],
    "cmd_valid_n": [("valid_inv", "Y"), ("ready_nand", "B")],
    "cmd_ready": [("ready_nand", "Y"), ("PIN", "cmd_ready")],
}


def spares():
    """Three clusters in two groups, with the faults that the census must find."""
    cells = [("probe_inv", "INVx1_ASAP7_75t_R", "PLACED", 1296, 2)]
    nets = {name: list(terms) for name, terms in NETS.items()}
    x = {0: 2160, 1: 2160, 2: 2160}
    for row, (group, cluster) in enumerate([("scoreboard", "00"), ("scoreboard", "01"), ("ingress", "00")]):
        prefix = f"spare_{group}_{cluster}"
        tie_net = nets.setdefault(f"{prefix}_low", [(f"{prefix}_tie", "L")])
        cells.append((f"{prefix}_tie", "TIELOx1_ASAP7_75t_L", "FIXED", x[row], row))
        x[row] += WIDTHS["TIELOx1"]
        for role, master, inputs in GATES:
            name = f"{prefix}_{role}"
            if name == "spare_scoreboard_01_xor2":
                continue
            suffix = "_ASAP7_75t_R" if name == "spare_ingress_00_aoi22" else "_ASAP7_75t_L"
            status = "PLACED" if name == "spare_ingress_00_nor2" else "FIXED"
            cells.append((name, master + suffix, status, x[row], row))
            x[row] += WIDTHS[master]
            for pin in inputs:
                if name == "spare_scoreboard_00_nand2" and pin == "B":
                    nets["cmd_valid_buf"].append((name, pin))
                else:
                    tie_net.append((name, pin))
        if prefix == "spare_ingress_00":
            nets["spare_ingress_00_buf_y"] = [("spare_ingress_00_buf", "Y"), ("probe_inv", "A")]
    cells.append(("spare_scoreboard_02_mux2", "AO22x1_ASAP7_75t_L", "FIXED", x[0], 0))
    return cells, nets


def write(path, title, cells, nets):
    lines = [f"# {title}", "# Written by gen_spares.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;',
             'BUSBITCHARS "[]" ;', "DESIGN lynden_tae ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 10800 3240 ) ;"]
    for index, y in enumerate(ROW_Y):
        lines.append(f"ROW ROW_{index} asap7sc7p5t 1080 {y} {ORIENT[index]} DO 160 BY 1 STEP 54 0 ;")

    lines.append(f"COMPONENTS {len(cells)} ;")
    for name, master, status, x, row in cells:
        lines.append(f"    - {name} {master} + {status} ( {x} {ROW_Y[row]} ) {ORIENT[row]} ;")
    lines.append("END COMPONENTS")

    lines.append("PINS 2 ;")
    for name, direction, y in [("cmd_valid", "INPUT", 1200), ("cmd_ready", "OUTPUT", 1500)]:
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT", "        + LAYER M4 ( -42 -12 ) ( 42 12 )", f"        + FIXED ( 42 {y} ) N ;"]
    lines.append("END PINS")

    lines.append(f"NETS {len(nets)} ;")
    for name, terms in nets.items():
        lines.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in terms) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def main():
    write(HERE / "spares_none.def", "Layout without spare cells for the census self-test", CELLS, NETS)
    cells, nets = spares()
    write(HERE / "spares_broken.def", "Spare clusters with faults for the census self-test", CELLS + cells, nets)


if __name__ == "__main__":
    main()
