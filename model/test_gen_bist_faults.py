# Memory test fault list checks

import pytest

from model.gen_bist_faults import FAULTS, check_list, fault_line
from model.zrop_bist import Fault, schedule


def test_fault_list_checks():
    check_list(FAULTS)
    assert fault_line(FAULTS[0]).endswith('+bist_expect_fail=08 +bist_expect_row=17 +bist_expect_bank=3')

    # Check a list with one coupling fault, and a fault that a test without MK misses
    couplings = [fault for fault in FAULTS if fault.kind == 'coupling']
    with pytest.raises(ValueError):
        check_list([fault for fault in FAULTS if fault.kind != 'coupling'] + couplings[:1])
    with pytest.raises(ValueError):
        fault_line(Fault('mask_always', 1, bit=63), schedule(leave_out={'MK'}))


def test_fault_list_start_check_fails():
    # A test without M0 lets a transition fault depend on the start contents
    with pytest.raises(ValueError):
        fault_line(Fault('transition', 4, row=90, bit=40), schedule(leave_out={'M0'}))
