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


def clean_clusters(clusters):
    """Complete clusters with every input on the tie net and no output wired."""
    cells, nets = [], {}
    for row, (group, cluster) in enumerate(clusters):
        prefix = f"spare_{group}_{cluster}"
        tie_net = nets.setdefault(f"{prefix}_low", [(f"{prefix}_tie", "L")])
        x = 2160
        cells.append((f"{prefix}_tie", "TIELOx1_ASAP7_75t_L", "FIXED", x, row))
        x += WIDTHS["TIELOx1"]
        for role, master, inputs in GATES:
            cells.append((f"{prefix}_{role}", master + "_ASAP7_75t_L", "FIXED", x, row))
            x += WIDTHS[master]
            tie_net += [(f"{prefix}_{role}", pin) for pin in inputs]
    return cells, nets


# Registers of the metal-layer change case: the first two are the change's
REGISTERS = [("changed_reg", "DFFHQNx1_ASAP7_75t_R", "PLACED", 6480, 0),
             ("changed_reg2", "DFFHQNx1_ASAP7_75t_R", "PLACED", 6480, 1),
             ("other_reg", "DFFHQNx1_ASAP7_75t_R", "PLACED", 6480, 2)]


def change(nets):
    """The start's spares after a change with one planned use and two faults in the wiring."""
    nets = {name: list(terms) for name, terms in nets.items()}

    def rewire(inst, pin, net):
        for terms in nets.values():
            if (inst, pin) in terms:
                terms.remove((inst, pin))
        nets.setdefault(net, []).append((inst, pin))

    # Planned: a lane_a nand2 into a changed register
    rewire("spare_lane_a_00_nand2", "A", "cmd_valid_buf")
    rewire("spare_lane_a_00_nand2", "B", "cmd_valid_n")
    nets["patch_nand"] = [("spare_lane_a_00_nand2", "Y"), ("changed_reg", "D")]
    # Unplanned: a lane_a nor2
    rewire("spare_lane_a_00_nor2", "A", "cmd_valid_buf")
    nets["patch_nor"] = [("spare_lane_a_00_nor2", "Y"), ("changed_reg2", "D")]
    # Planned, but it feeds a register outside the change
    rewire("spare_spread_00_xor2", "A", "cmd_valid_buf")
    nets["patch_xor"] = [("spare_spread_00_xor2", "Y"), ("other_reg", "D")]
    return nets


def moved_free_spare(cell):
    """The third fault: a free spare one site to the right of its start."""
    name, master, status, x, row = cell
    return (name, master, status, x + 54 if name == "spare_spread_00_inv" else x, row)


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

    cells, spare_nets = clean_clusters([("lane_a", "00"), ("spread", "00")])
    start_nets = {**NETS, **spare_nets}
    write(HERE / "spares_change_start.def", "Clean spare clusters before a metal-layer change, for the census self-test",
          CELLS + REGISTERS + cells, start_nets)
    write(HERE / "spares_change.def", "Spare clusters after a metal-layer change with faults, for the census self-test",
          CELLS + REGISTERS + [moved_free_spare(cell) for cell in cells], change(start_nets))
    (HERE / "spares_change_registers.txt").write_text("changed_reg\nchanged_reg2\n")
    (HERE / "spares_change_plan.rst").write_text(
        "Planned spare use of the census self-test, written by gen_spares.py\n\n"
        ".. list-table:: Planned spare use\n   :header-rows: 1\n\n"
        "   * - group\n     - role\n     - gates\n"
        "   * - lane_a\n     - nand2\n     - 1\n"
        "   * - spread\n     - xor2\n     - 1\n")


if __name__ == "__main__":
    main()
