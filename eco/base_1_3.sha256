# Digests of the 1.3 release layout (make signoff at 471e379), written by scripts/layout_digest.py --write
7213201ff5b6a704bced5a39b2f31653292fa02506740eea101ef7e1d9ca767a  synthesized netlist
9b9fe9adf55072ff542d6298398402efe78138969e22cfa40cab2e469ccee32e  layout netlist
6e3d6ab9315f1b71b8bd8bffd1b3aa028f671eb7371c145a3c5bd9ffb15a88dc  layout database
e0b17e5831f8795f86583bc2c45629a303ed291074e288e382f91f7259c9cf0b  GDS, dates cleared
c36ca5e5e1db620c703e91aaa4d9648692b87c60d00f93616fe076ad111e4118  tile GDS, dates cleared
