"""Tests of scripts/stitch_boundary_spef.py on two small SPEF files in the
form that sign-off's extraction writes."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "stitch_boundary_spef.py"

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DIVIDER |
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""

TOP = HEADER.format(design="top") + """*NAME_MAP
*1 u_blk
*2 buf1
*3 n_out
*4 n_other

*PORTS
x O

*D_NET *3 0.0003
*CONN
*I *2:A I *D BUFx2_ASAP7_75t_L
*I *1:q O *D blk
*CAP
1 *2:A 0.0001
2 *1:q 0.0001
3 *3:1 0.0001
4 *3:1 *4:2 0.00005
*RES
1 *1:q *3:1 10.0
2 *3:1 *2:A 20.0
*END

*D_NET *4 0.0001
*CONN
*I *2:Y O *D BUFx2_ASAP7_75t_L
*P x O
*CAP
1 x 0.0001
*RES
1 *2:Y x 5.0
*END
"""

BLOCK = HEADER.format(design="blk") + """*NAME_MAP
*1 q
*2 drv
*3 d

*PORTS
q O
d I

*D_NET *1 0.0002
*CONN
*P q O
*I *2:Y O *D BUFx2_ASAP7_75t_L
*CAP
1 q 0.00005
2 *1:4 0.0001
3 *1:4 *3:1 0.00005
*RES
1 *2:Y *1:4 30.0
2 *1:4 q 40.0
*END
"""


def run(tmp_path, top=TOP, block=BLOCK):
    (tmp_path / "top.spef").write_text(top)
    (tmp_path / "blk.spef").write_text(block)
    out = tmp_path / "edge.spef"
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "top.spef"),
                             str(tmp_path / "blk.spef"), "blk", str(out)],
                            capture_output=True, text=True)
    return result, out


def test_both_wires_joined_at_the_pin(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "*D_NET n_out 0.0005" in text
    conns = text.split("*CONN\n")[1].split("*CAP")[0].splitlines()
    assert conns == ["*I buf1:A I *D BUFx2_ASAP7_75t_L", "*I u_blk|drv:Y O *D BUFx2_ASAP7_75t_L"]
    # the pin is one internal node; coupling goes to ground on the own node
    assert "n_out:1 0.00015" in text            # 0.0001 + coupling 0.00005
    assert "n_out:1000001 0.00015" in text       # top pin 0.0001 + block port 0.00005
    assert "n_out:1000001 n_out:1 10.0" in text
    assert "u_blk|drv:Y n_out:1000002 30.0" in text
    assert "n_out:1000002 n_out:1000001 40.0" in text
    assert "n_other" not in text                 # nets away from the block are left alone


def test_unit_mismatch_fails(tmp_path):
    result, _ = run(tmp_path, block=BLOCK.replace("*C_UNIT 1 PF", "*C_UNIT 1 FF"))
    assert result.returncode == 1
    assert "*C_UNIT differs" in result.stderr


def test_unparsed_line_fails(tmp_path):
    result, _ = run(tmp_path, block=BLOCK.replace("*RES\n1 *2:Y *1:4 30.0", "*RES\n1 *2:Y 30.0"))
    assert result.returncode == 1
    assert "unparsed line" in result.stderr


def test_no_block_pin_fails(tmp_path):
    result, _ = run(tmp_path, top=TOP.replace("O *D blk", "O *D other"))
    assert result.returncode == 1
    assert "no top net reaches a pin of blk" in result.stderr
