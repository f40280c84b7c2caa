# GDS digests of the base of ECO metal1, written by make eco-base-record-metal1 (scripts/gds_digest.py)
9d7e20d9c1756b8f8d42167dbf71f2e328d622b34130dc3f115f36dc0c5245f0  build/vmu_bank/final.gds
6ae8c92bca38d5ea7897b1299b89d0d024dcdfab1fcbf2b184b13f694d58bf4f  build/vmu_access/final.gds
d89b2e64642c2381e1a43db8a9b5778f4a220fe7eac0bfbfb2d76bfc173b7dbb  build/ormer_vmu/final.gds
