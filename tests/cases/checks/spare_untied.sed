# takes input SI of spare_c07_r4_flop off its island's low tie net
s/ ( spare_c07_r4_flop SI )//
