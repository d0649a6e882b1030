# release 1.0's netlists and DEFs, header lines aside; written by eco/release_digests.py --write
db741d4c4f5b79a8111628ab4189878299ed0d0cc1a8589ea6eee43db1484fdf  flow/tile/results/asap7/rtr_tile/base/1_2_yosys.v
f87838fea59e27e28bf87e22698724dd969ff82b2c5123a34336c7e0ccbc598b  flow/tile/results/asap7/rtr_tile/base/6_final.def
04024bef3e3926367a6dcaad39e2539b32a70a0d71cf5616babf39354d15ed1a  flow/tile/results/asap7/rtr_tile/base/6_final.v
8c9b0dff6f6543d2d05308b7e56a6d405c41d004e7c35195b7efb25fe266e767  flow/row/results/asap7/rtr_row/base/1_2_yosys.v
5fde722578413e99a51fb893a53f8da431c46abff10e32499558cd6e5075297c  flow/row/results/asap7/rtr_row/base/6_final.def
67c11f890515f08e2eba4336935099e8e9d82403c9b7294c7c83cd907f5f6543  flow/row/results/asap7/rtr_row/base/6_final.v
