Trunking port group documents
=============================

The specification of the trunking port group consists of these documents.

=============================================== =================================================
Document                                        Contents
=============================================== =================================================
*Plan of the trunking port group*               Design, data flow, sizes, budgets, floorplan,
                                                clocks and verification
*Interface of the trunking port group*          Ports, registers, frames on the links, resets
*Partition interface*                           Signals between the top and a link partition
*Protocol of order, credit and skew*            The model-checked protocol and its decisions
*Grade limits*                                  Limits of the long-life grade against the kit's
*Design review*                                 Findings on the plan, their fixes and tests
*Integration notes*                             Outline, pins, placement, power, clocks, budgets,
                                                resets, scan, limits and hand-off views
=============================================== =================================================
