# Views case outline
export DIE_AREA = 0 0 20.000 20.000
export TOP_KEEPOUT = 15.000 15.000 20.000 20.000
