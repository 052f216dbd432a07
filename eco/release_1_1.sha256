13fb810e2d5215409b0bde491d7820895d3701f0a82c424c6502a10f228d4a15 build/flow/fra_phy/results/asap7/fra_phy/base/6_final.def
614954b48179b5931c5882d256952ea0364740daa66f5353bc34754803bb762d build/flow/fra_top/results/asap7/fra_top/eco/6_final.def
