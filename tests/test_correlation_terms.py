# Terms of the estimate's capacitance error on hand-made nets

import re

import pytest

from test_rc_correlation import RC, run

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
TABLE = {"M2": 0.18, "M3": 0.16}
PIN_ACCESS = 0.003


def spef(path, caps):
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "example"', '*DESIGN_FLOW "PIN_CAP NONE"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 FF",
             "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for name, cap in caps.items():
        lines += [f"*D_NET {name} {cap:.6g}", "*CONN", f"*I u_{name}:A I", "*CAP", f"1 u_{name}:A {cap:.6g}",
                  "*RES", "*END", ""]
    path.write_text("\n".join(lines))


def make_case(folder, count=40, route_scale=1.0, estimator=0.9):
    """Nets drawn on M2 and routed on M3: known layer, estimator and pin-access terms."""
    nets = ["# stage 6_droute design example units um",
            "net class pins pin_cap_ff " + " ".join(f"L_{layer}" for layer in LAYERS)
            + " " + " ".join(f"N_{cut}" for cut in CUTS)]
    routes, extracted, estimated = [], {}, {}
    for index in range(count):
        name = f"n{index}"
        length = 1.0 + index * 0.5
        pins = 2 + index % 3
        nets.append(f"{name} signal {pins} 1.0 0 {length} " + " ".join(["0"] * 7)
                    + f" {pins} " + " ".join(["0"] * 7))
        routed = length * route_scale
        routes += [name, "(", f"0 0 M1 0 0 M2", f"0 0 M2 0 0 M3", f"0 0 M3 {int(routed * 1000)} 0 M3", ")"]
        extracted[name] = TABLE["M2"] * length + PIN_ACCESS * pins
        estimated[name] = estimator * TABLE["M3"] * routed
    (folder / "nets.txt").write_text("\n".join(nets) + "\n")
    (folder / "routes.txt").write_text("\n".join(routes) + "\n")
    spef(folder / "extraction.spef", extracted)
    spef(folder / "estimate.spef", estimated)
    return extracted, estimated


def terms(folder):
    return run("correlation_terms.py", "--nets", folder / "nets.txt", "--routes", folder / "routes.txt",
               "--estimate", folder / "estimate.spef", "--extraction", folder / "extraction.spef",
               "--rc", RC / "rc.tcl", cwd=folder)


def row(output, name):
    found = re.search(rf"^{re.escape(name)}\s+(\d+)\s+(\S+)\s+(\S+) \|\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", output, re.M)
    assert found, output
    return [float(value) for value in found.groups()]


def test_terms_add_up_to_the_error_and_find_the_pin_access(tmp_path):
    extracted, estimated = make_case(tmp_path)
    result = terms(tmp_path)
    assert result.returncode == 0
    count, median, mean, layers, estimator, pin, rest = row(result.stdout, "signal, all")
    assert count == 40
    assert layers + estimator + pin + rest == pytest.approx(mean, abs=2e-3)
    shares = [(estimated[name] - extracted[name]) / extracted[name] for name in extracted]
    assert mean == pytest.approx(sum(shares) / len(shares), abs=1e-3)
    assert rest == pytest.approx(0.0, abs=1e-3)
    assert f"pin access: {PIN_ACCESS:.4f} fF" in result.stdout
    assert "M2     " in result.stdout


def test_terms_charge_a_route_longer_than_the_drawn_wire_to_the_layers(tmp_path):
    make_case(tmp_path, route_scale=1.0)
    plain = row(terms(tmp_path).stdout, "signal, all")
    make_case(tmp_path, route_scale=1.2)
    longer = row(terms(tmp_path).stdout, "signal, all")
    assert longer[3] > plain[3] + 0.1
    assert longer[4] < plain[4]


def test_terms_fail_on_an_unreadable_route_line(tmp_path):
    make_case(tmp_path)
    routes = tmp_path / "routes.txt"
    routes.write_text(routes.read_text().replace("0 0 M2 0 0 M3", "0 0 M2 0 M3", 1))
    result = terms(tmp_path)
    assert result.returncode != 0
    assert "cannot read" in result.stderr


def test_terms_fail_when_most_nets_have_no_route(tmp_path):
    make_case(tmp_path)
    routes = tmp_path / "routes.txt"
    routes.write_text("\n".join(routes.read_text().splitlines()[:30]) + "\n")
    result = terms(tmp_path)
    assert result.returncode != 0
    assert "have a route" in result.stderr


def test_terms_fail_without_a_route_file(tmp_path):
    make_case(tmp_path)
    (tmp_path / "routes.txt").unlink()
    result = terms(tmp_path)
    assert result.returncode != 0
    assert "no global route file" in result.stderr
