; D of an edge from vertex a to vertex b, with both vertices relative to the
; first sample (64 * tile + 4, in 1/16 pixel) of any tile, lies within
; +-(65535^2 - 1), which is within the +-(2^32 + 2^30) that the
; lane_1250_s5_area_zero proof assumes. z3 answers unsat.
(set-logic QF_NIA)
(declare-const xa Int)
(declare-const ya Int)
(declare-const xb Int)
(declare-const yb Int)
(declare-const tile_x Int)
(declare-const tile_y Int)
(assert (and (<= 0 xa 65535) (<= 0 ya 65535) (<= 0 xb 65535) (<= 0 yb 65535)))
(assert (and (<= 0 tile_x 1023) (<= 0 tile_y 1023)))
(define-fun origin_x () Int (+ (* 64 tile_x) 4))
(define-fun origin_y () Int (+ (* 64 tile_y) 4))
(define-fun d () Int (- (* (- xb origin_x) (- ya origin_y)) (* (- xa origin_x) (- yb origin_y))))
(assert (or (> d 4294836224) (< d (- 4294836224))))
(check-sat)
