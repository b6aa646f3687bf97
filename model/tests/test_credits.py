"""Credit rule"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import osm_model as model
from gen_vectors import Lcg


def provision(credits, flows, quota):
    for flow in flows:
        credits.enable[flow] = 1
        credits.quota[flow] = quota


def test_no_credit_before_provisioning():
    credits = model.Credits()
    assert all(credits.issue() is None for _ in range(1000))
    credits.quota[4] = 10
    assert credits.issue() is None
    credits.enable[9] = 1
    assert credits.issue() is None


def test_round_robin_up_to_quota():
    credits = model.Credits()
    provision(credits, [2, 5], 3)
    issued = [credits.issue() for _ in range(8)]
    assert issued == [2, 5, 2, 5, 2, 5, None, None]


def test_drops():
    credits = model.Credits()
    provision(credits, [1], 2)
    assert credits.accept(model.NUM_FLOWS) == "DROP_FLOW"
    assert credits.accept(1) == "DROP_CREDIT"
    assert credits.issue() == 1
    assert credits.accept(1) is None
    assert (credits.held[1], credits.cells[1]) == (0, 1)


def test_claims_end_on_release():
    credits = model.Credits()
    provision(credits, [0], 2)
    for _ in range(2):
        credits.issue()
        credits.accept(0)
    assert credits.issue() is None
    credits.release(0)
    assert credits.issue() == 0


def test_flush_forgets_held_credits():
    credits = model.Credits()
    provision(credits, [7], 4)
    for _ in range(4):
        credits.issue()
    credits.accept(7)
    credits.enable[7] = 0
    assert credits.flush(7) == 1
    assert credits.accept(7) == "DROP_CREDIT"
    credits.release(7)
    assert credits.claimed() == 0


def test_pool_never_overflows():
    generator = Lcg(5)
    credits = model.Credits()
    provision(credits, range(model.NUM_FLOWS), 40)
    assert sum(credits.quota) > model.POOL_CELLS
    busiest = 0
    for _ in range(40000):
        flow = credits.issue()
        if flow is not None:
            assert credits.claims(flow) <= credits.quota[flow]
        holders = [f for f in range(model.NUM_FLOWS) if credits.held[f]]
        if holders and generator.below(4):
            credits.accept(holders[generator.below(len(holders))])
        queued = [f for f in range(model.NUM_FLOWS) if credits.cells[f]]
        if queued and generator.below(3) == 0:
            credits.release(queued[generator.below(len(queued))])
        assert credits.claimed() <= model.POOL_CELLS
        busiest = max(busiest, credits.claimed())
    print(f"most cells claimed {busiest} of {model.POOL_CELLS}")
    assert busiest == model.POOL_CELLS


def test_control_write_rules():
    credits = model.Credits()
    minima = [1] * model.NUM_FLOWS
    assert credits.control_write_allowed(0, 1, 768, 1, 64, minima)
    assert not credits.control_write_allowed(0, 1, 769, 1, 64, minima)
    assert not credits.control_write_allowed(0, 1, 10, 0, 64, [0] + minima[1:])
    last = model.NUM_FLOWS - 1
    share = model.POOL_CELLS // model.NUM_FLOWS
    provision(credits, range(last), share)
    assert credits.control_write_allowed(last, 1, share, 1, 64, minima)
    assert not credits.control_write_allowed(last, 1, share + 1, 1, 64, minima)
    too_many = [64 // model.NUM_FLOWS + 1] * model.NUM_FLOWS
    assert not credits.control_write_allowed(last, 1, share, 1, 64, too_many)


def test_flush_only_of_disabled_flow():
    credits = model.Credits()
    minima = [1] * model.NUM_FLOWS
    provision(credits, [3], 4)

    # refused while enabled, also together with the disable
    assert not credits.control_write_allowed(3, 1, 4, 1, 64, minima, flush=1)
    assert not credits.control_write_allowed(3, 0, 4, 1, 64, minima, flush=1)
    assert credits.control_write_allowed(3, 0, 4, 1, 64, minima)

    # taken once disabled, refused together with an enable
    credits.enable[3] = 0
    assert credits.control_write_allowed(3, 0, 4, 1, 64, minima, flush=1)
    assert not credits.control_write_allowed(3, 1, 4, 1, 64, minima, flush=1)
    assert credits.control_write_allowed(3, 1, 4, 1, 64, minima)
